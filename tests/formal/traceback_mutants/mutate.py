"""Write a copy of rtl/traceback.sv for the mutant miter.

usage: mutate.py TRACEBACK_SV MODULE_NAME CHANGE OUT_SV

The copy is renamed to MODULE_NAME. Its two store SRAMs are cut out: their
read data become an input that the miter gives both copies alike, and their
enables, address and write data become outputs that the miter compares, so
that both copies see one memory. The flag that dec_core must respect before
it writes or closes a half (half_full of the write half) is brought out for
the miter's assumption, and the module's own assertions, which speak of that
same contract, are left out.

CHANGE is one of:
  none   the RTL unchanged (the control that must be proved equal)
  m95    push stuck at 1 in the queue write (surviving control mutant 95)
  m108   state == IDLE inverted as the load condition of frame_skip
         (surviving control mutant 108)
  bad    the queue write shifted by one entry (a real fault, which the
         miter must refute)
"""
import re
import sys

CHANGES = {
    "m95": ("        if (push && 32'(queue_base) + lane == entry) begin",
            "        if (1'b1 && 32'(queue_base) + lane == entry) begin"),
    "m108": ("    if (state == IDLE) begin\n      frame_skip <=",
             "    if (!(state == IDLE)) begin\n      frame_skip <="),
    "bad": ("        if (push && 32'(queue_base) + lane == entry) begin",
            "        if (push && 32'(queue_base) + lane == entry + 1) begin"),
}


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"mutate: {what} found {text.count(old)} times, not once")
    return text.replace(old, new)


def main():
    source, name, change, out = sys.argv[1:5]
    if change != "none" and change not in CHANGES:
        sys.exit(f"mutate: unknown change {change}")
    text = open(source).read()
    text = replace_once(text, "module traceback\n", f"module {name}\n", "module header")
    text = replace_once(
        text,
        "  output logic [31:0]               job_status\n);",
        "  output logic [31:0]               job_status,\n"
        "  output logic                      f_block,\n"
        "  input  logic [127:0]              f_rd,\n"
        "  output logic [1:0]                f_en,\n"
        "  output logic [1:0]                f_wr,\n"
        "  output logic [13:0]               f_addr,\n"
        "  output logic [63:0]               f_wd\n);",
        "port list end")
    found = re.findall(r"    mem_sp128x64 u_store \(.*?\);\n", text, re.S)
    if len(found) != 1:
        sys.exit(f"mutate: store instance found {len(found)} times, not once")
    text = text.replace(found[0],
                        "    assign mem_rd_data[half] = f_rd[64 * half +: 64];\n"
                        "    assign f_en[half] = mem_en[half];\n"
                        "    assign f_wr[half] = mem_wr[half];\n"
                        "    assign f_addr[7 * half +: 7] = mem_addr[half];\n")
    text = replace_once(text, "  assign read_word =",
                        "  assign f_wd = mem_wr_data;\n"
                        "  assign f_block = half_full[write_half];\n"
                        "  assign read_word =", "read word")
    if change != "none":
        text = replace_once(text, *CHANGES[change], f"change {change}")
    checks = re.findall(r"  // checks\n.*?(?=endmodule)", text, re.S)
    if len(checks) != 1:
        sys.exit("mutate: the checks section was not found once")
    text = text.replace(checks[0], "")
    open(out, "w").write(text)


main()

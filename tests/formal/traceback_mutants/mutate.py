"""Write a copy of rtl/traceback.sv for the mutant miter.

usage: mutate.py TRACEBACK_SV MODULE_NAME CHANGE LIST_SIZE OUT_SV

The copy is renamed to MODULE_NAME. Its two store SRAMs are cut out: their
read data become an input that the miter gives both copies alike, and their
enables, address and write data become outputs that the miter compares, so
that both copies see one memory. The flag that dec_core must respect before
it writes or closes a half (half_full of the write half) is brought out for
the miter's assumption, and the module's own assertions, which speak of that
same contract, are left out.

Every register of the module body is also brought out, as an output
x_<name> with its unpacked entries concatenated from entry 0 down, so that
the miter can state the invariants that relate the two copies. LIST_SIZE
and the module's own QUEUE_DEPTH size these ports.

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


def expose_registers(text, list_size):
    """Bring every register of the body out as an output x_<name>, its
    unpacked entries concatenated from entry 0 down, for the invariants of
    the miter."""
    depth = re.findall(r"localparam int QUEUE_DEPTH = (\d+);", text)
    if len(depth) != 1:
        sys.exit("mutate: QUEUE_DEPTH not found once")
    size = {"L": list_size, "PW": max(1, (list_size - 1).bit_length()),
            "TB_W": 7 * list_size + 4, "QUEUE_DEPTH": int(depth[0])}
    widths = {}
    for kind, packed, reg, unpacked in re.findall(
            r"^  (logic|state_t)\s*(\[[^\]]+\])?\s*(\w+)\s*(\[[^\]]+\])?\s*;", text, re.M):
        width = 3 if kind == "state_t" else 1
        if packed:
            high, low = packed[1:-1].split(":")
            width = eval(high, {}, dict(size)) - eval(low, {}, dict(size)) + 1
        if unpacked:
            width *= eval(unpacked[1:-1], {}, dict(size))
        widths[reg] = width
    registers = []
    for block in re.findall(r"  always_ff @\(posedge clk\) begin\n(.*?)\n  end\n", text, re.S):
        for reg in re.findall(r"^\s*(\w+)(?:\[[^\]]*\])*\s*<=", block, re.M):
            if reg in widths and reg not in registers:
                registers.append(reg)
    if len(registers) < 40:
        sys.exit(f"mutate: only {len(registers)} registers found in the body")
    ports = "".join(f",\n  output logic [{widths[reg] - 1}:0] x_{reg}" for reg in registers)
    text = replace_once(text, "  output logic [63:0]               f_wd\n);",
                        "  output logic [63:0]               f_wd" + ports + "\n);", "exposed ports")
    return replace_once(text, "  assign read_word =",
                        "".join(f"  assign x_{reg} = {{>>{{{reg}}}}};\n" for reg in registers)
                        + "  assign read_word =", "exposed registers")


def main():
    source, name, change, list_size, out = sys.argv[1:6]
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
    text = expose_registers(text, int(list_size))
    checks = re.findall(r"  // checks\n.*?(?=endmodule)", text, re.S)
    if len(checks) != 1:
        sys.exit("mutate: the checks section was not found once")
    text = text.replace(checks[0], "")
    open(out, "w").write(text)


main()

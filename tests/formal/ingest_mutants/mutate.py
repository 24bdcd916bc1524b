"""Write a copy of rtl/ingest.sv for the mutant miter.

usage: mutate.py INGEST_SV MODULE_NAME CHANGE OUT_SV

The copy is renamed to MODULE_NAME. Its LLR buffer is cut out: the read
data become an input f_rd that the miter gives both copies alike, and the
write enable, address, mask and data become outputs that the miter
compares, so that both copies see one memory. The slot flags that the
decoder's contract speaks of (slot_used, slot_full, release_slot) are
brought out for the miter's assumptions, and the module's own assertions,
which speak of that same contract, are left out.

CHANGE is one of:
  none  the RTL unchanged (the control that must be proved equal)
  m3    slot_used[1] read as 0 in the slot guard of can_take (surviving
        mutant 3 of both revisions)
  bad   the slot guard reads the other slot (a real fault, which the miter
        must refute)
"""
import re
import sys

GUARD = "  assign can_take = desc_full && !slot_used[fill_slot] && slot_full == 2'b00 && admit;\n"
CHANGES = {
    "m3": ("!slot_used[fill_slot]", "!(fill_slot ? 1'b0 : slot_used[0])"),
    "bad": ("!slot_used[fill_slot]", "!slot_used[!fill_slot]"),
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
    text = replace_once(text, "module ingest (\n", f"module {name} (\n", "module header")
    text = replace_once(
        text,
        "  output logic [191:0] llr_rd_data\n);",
        "  output logic [191:0] llr_rd_data,\n"
        "  input  logic [229:0] f_rd,\n"
        "  output logic         f_we,\n"
        "  output logic [4:0]   f_addr,\n"
        "  output logic [229:0] f_mask,\n"
        "  output logic [229:0] f_data,\n"
        "  output logic [1:0]   f_slot_used,\n"
        "  output logic [1:0]   f_slot_full,\n"
        "  output logic         f_release_slot\n);",
        "port list end")
    found = re.findall(r"  for \(genvar macro = 0; macro < MACROS; macro\+\+\) begin : g_buffer\n.*?\n  end\n", text, re.S)
    if len(found) != 1:
        sys.exit(f"mutate: buffer found {len(found)} times, not once")
    text = text.replace(found[0],
                        "  assign rd_word = f_rd;\n"
                        "  assign f_we = beat_valid;\n"
                        "  assign f_addr = wr_addr;\n"
                        "  assign f_mask = wr_mask;\n"
                        "  assign f_data = wr_data;\n"
                        "  assign f_slot_used = slot_used;\n"
                        "  assign f_slot_full = slot_full;\n"
                        "  assign f_release_slot = release_slot;\n")
    replace_once(text, GUARD, GUARD, "slot guard")
    if change != "none":
        text = replace_once(text, *CHANGES[change], f"change {change}")
    checks = re.findall(r"  // checks\n.*?(?=endmodule)", text, re.S)
    if len(checks) != 1:
        sys.exit("mutate: the checks section was not found once")
    text = text.replace(checks[0], "")
    open(out, "w").write(text)


main()

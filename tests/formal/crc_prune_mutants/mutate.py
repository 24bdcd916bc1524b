"""Write a copy of the final revision's crc_prune.sv for the mutant miter.

usage: mutate.py CRC_PRUNE_SV MODULE_NAME CHANGE LIST_SIZE OUT_SV

The copy is renamed to MODULE_NAME, and the module's own assertions, which
speak of the tree controller's contract, are left out. Every register of
the module body is brought out as an output x_<name> (its unpacked entries
concatenated from entry 0 down) for the invariants of the miter; LIST_SIZE
and the module's own QUEUE_DEPTH size these ports. The load of
crc_slot is moved into a block of its own with the same condition, so that
a change can reach it alone, as the sign-off tool's mutant does.

CHANGE is one of:
  none   the RTL unchanged (the control that must be proved equal)
  m91    slot_pending inverted as the load condition of crc_slot alone
         (surviving control mutant 91 of the final revision)
  m109   init inverted as the load condition of frame_skip (surviving
         control mutant 109 of the final revision)
  bad    the rank of u1 among the leaf's information bits off by one (a real
         fault, which the miter must refute)
"""
import re
import sys

SLOT_LOAD = "        crc_slot[j] <= slot_info[j] && slot_position[j] >= FIRST_CRC_POSITION;\n"
SLOT_BLOCK = ("  always_ff @(posedge clk) begin\n"
              "    if (slot_pending) begin\n"
              "      for (int j = 0; j < 4; j++) begin\n"
              "        crc_slot[j] <= slot_info[j] && slot_position[j] >= FIRST_CRC_POSITION;\n"
              "      end\n"
              "    end\n"
              "  end\n\n"
              "  // Expected CRC bits\n")

CHANGES = {
    "m91": ("  always_ff @(posedge clk) begin\n    if (slot_pending) begin\n      for (int j = 0; j < 4; j++) begin\n"
            "        crc_slot[j] <=",
            "  always_ff @(posedge clk) begin\n    if (!slot_pending) begin\n      for (int j = 0; j < 4; j++) begin\n"
            "        crc_slot[j] <="),
    "m109": ("    if (init) begin\n      frame_skip <=",
             "    if (!init) begin\n      frame_skip <="),
    "bad": ("  assign rank[1] = 2'(leaf_mask[0]);",
            "  assign rank[1] = 2'(leaf_mask[0]) + 2'd1;"),
}


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"mutate: {what} found {text.count(old)} times, not once")
    return text.replace(old, new)


def expose_registers(text, list_size):
    depth = re.findall(r"localparam int QUEUE_DEPTH = (\d+);", text)
    if len(depth) != 1:
        sys.exit("mutate: QUEUE_DEPTH not found once")
    size = {"L": list_size, "PW": max(1, (list_size - 1).bit_length()), "QUEUE_DEPTH": int(depth[0])}
    widths = {}
    for packed, reg, unpacked in re.findall(
            r"^  logic\s*(\[[^\]]+\])?\s*(\w+)\s*(\[[^\]]+\])?\s*;", text, re.M):
        width = 1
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
    if len(registers) < 20:
        sys.exit(f"mutate: only {len(registers)} registers found in the body")
    ports = "".join(f",\n  output logic [{widths[reg] - 1}:0] x_{reg}" for reg in registers)
    text = replace_once(text, "  output logic            stop\n);",
                        "  output logic            stop" + ports + "\n);", "port list end")
    return replace_once(text, "  assign stop =",
                        "".join(f"  assign x_{reg} = {{>>{{{reg}}}}};\n" for reg in registers)
                        + "  assign stop =", "stop")


def main():
    source, name, change, list_size, out = sys.argv[1:6]
    if change != "none" and change not in CHANGES:
        sys.exit(f"mutate: unknown change {change}")
    text = open(source).read()
    text = replace_once(text, "module crc_prune\n", f"module {name}\n", "module header")
    text = replace_once(text, SLOT_LOAD, "", "crc_slot load")
    text = replace_once(text, "  // Expected CRC bits\n", SLOT_BLOCK, "expected bits section")
    if change != "none":
        text = replace_once(text, *CHANGES[change], f"change {change}")
    text = expose_registers(text, int(list_size))
    checks = re.findall(r"  // checks\n.*?(?=endmodule)", text, re.S)
    if len(checks) != 1:
        sys.exit("mutate: the checks section was not found once")
    text = text.replace(checks[0], "")
    open(out, "w").write(text)


main()

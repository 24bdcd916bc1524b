"""Write the miter of two ingest copies (tb_gold and tb_gate).

usage: miter.py GOLD_SV OUT_SV [ASSUMPTIONS]

Both copies get the same inputs. The first cycle holds both in reset, and
every flop of both starts at 0 (the run script sets that). Every output is
compared in every cycle after the first, except the buffer's write address,
mask and data, which are compared when the buffer is written.

The environment is held to dec_core's contract, stated on the gold copy's
slot flags, in the assumptions named in ASSUMPTIONS (a comma-separated
list, all three unless given):

  ready     cw_ready only while cw_valid;
  release   cw_release only for a slot that is used and no longer full, in
            order;
  idle      cw_ready only when no slot is in decode (used and no longer
            full): the decoder takes the waiting codeword only from its idle
            state, after it has released the codeword before it.

The first two are the RTL's own assertions in ingest, which run in every
bench run. The third is what the bench's guard of ingest (ingest_guard)
checks from the other side: it fails a run in which the slot to be filled is
in use while beats could be taken.
"""
import re
import sys

ASSUMPTIONS = {
    "ready": "      assume (!cw_ready || g_cw_valid);",
    "release": "      assume (!cw_release || (g_f_slot_used[g_f_release_slot] && !g_f_slot_full[g_f_release_slot]));",
    "idle": "      assume (!cw_ready || (g_f_slot_used & ~g_f_slot_full) == 2'b00);",
}


def main():
    gold, out = sys.argv[1], sys.argv[2]
    text = open(gold).read()
    header = text[text.index("(\n  input  logic         clk"):text.index(");")]
    ports = re.findall(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$", header, re.M)
    names = [name for _, _, name in ports]
    for needed in ("clk", "rst_n", "cw_ready", "cw_release", "cw_valid", "llr_ready",
                   "f_we", "f_slot_used", "f_slot_full", "f_release_slot"):
        if needed not in names:
            sys.exit(f"miter: port {needed} not found")
    inputs, lines, gold_pins, gate_pins = [], [], [], []
    chosen = sys.argv[3].split(",") if len(sys.argv) > 3 else list(ASSUMPTIONS)
    checks = []
    for name in chosen:
        if name not in ASSUMPTIONS:
            sys.exit(f"miter: unknown assumption {name}")
        checks.append(ASSUMPTIONS[name])
    for direction, width, name in ports:
        width = width or ""
        if direction == "input":
            inputs.append(name)
            lines.append(f"  input wire {width} {name};")
            net = "rst_both" if name == "rst_n" else name
            gold_pins.append(f".{name}({net})")
            gate_pins.append(f".{name}({net})")
        else:
            lines.append(f"  wire {width} g_{name}, m_{name};")
            gold_pins.append(f".{name}(g_{name})")
            gate_pins.append(f".{name}(m_{name})")
            if name in ("f_addr", "f_mask", "f_data"):
                checks.append(f"      assert (!g_f_we || g_{name} == m_{name});")
            else:
                checks.append(f"      assert (g_{name} == m_{name});")
    body = [f"module miter ({', '.join(inputs)});"] + lines + [
        f"  tb_gold u_gold ({', '.join(gold_pins)});",
        f"  tb_gate u_gate ({', '.join(gate_pins)});",
        "  reg first = 1'b1;",
        "  always @(posedge clk) first <= 1'b0;",
        "  wire rst_both = rst_n && !first;",
        "  always @(*) begin",
        "    if (!first) begin"] + checks + ["    end", "  end", "endmodule"]
    open(out, "w").write("\n".join(body) + "\n")


main()

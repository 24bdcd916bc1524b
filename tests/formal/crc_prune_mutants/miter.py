"""Write the miter of two crc_prune copies (tb_gold and tb_gate).

usage: miter.py GOLD_SV LIST_SIZE OUT_SV [ASSUMPTIONS]

Both copies get the same inputs. The first cycle holds both in reset, and
every flop of both starts at 0 (the run script sets that). Both outputs,
pruned and stop, are compared in every cycle after the first.

The environment is held to what the tree controller gives crc_prune, in
the assumptions named in ASSUMPTIONS (a comma-separated list, both unless
given; "none" for neither):

  a_len            a_len changes only in a cycle with init: the tree
                   controller loads the descriptor at decode start, the
                   cycle before init, and holds it to the next start;
  survivor_timing  a survivor cycle (sort_valid) comes exactly 9 cycles
                   after a take (leaf_start with a nonzero leaf_mask), with
                   no reset from the take to it, and never two cycles after
                   a take: the survivor cycle of a leaf comes 9 cycles after
                   its take, only information leaves take, and after an
                   information leaf the tree controller waits 11 bubbles
                   before the next operation.

Beside the outputs, and only with the a_len assumption, on which they rest,
the miter asserts invariants over the registers that mutate.py brings out
(x_<name>). They are proved with the outputs, not assumed, and they make the
property inductive enough for the prover: every register is equal in both
copies, except two.

- frame_skip: after an init, the gold copy's is 140 - A for the A of that
  init, and the changed copy's from the second cycle after it; a table group
  is valid only after an init since the last reset and never in the cycle
  after an init; and since an init a_len has kept the value of that init.
- crc_slot is equal in every cycle in which survivor_timing allows a
  survivor cycle (and is not compared without that assumption).

The bench's guard of crc_prune (crc_prune_guard) fails a run of the final
revision on a push whose a_len differs from the one at init and on a
survivor cycle two cycles after a take, and reports how many cycles after
its take each survivor cycle came.
"""
import os
import re
import sys

ASSUMPTIONS = {
    "a_len": ["      assume (init || a_len == a_len_before);"],
    "survivor_timing": ["      assume (!sort_valid || survivor_slot);"],
}


def main():
    gold, list_size, out = sys.argv[1], sys.argv[2], sys.argv[3]
    chosen = sys.argv[4].split(",") if len(sys.argv) > 4 else list(ASSUMPTIONS)
    if chosen == ["none"]:
        chosen = []
    for name in chosen:
        if name not in ASSUMPTIONS:
            sys.exit(f"miter: unknown assumption {name}")
    text = open(gold).read()
    package = open(os.path.join(os.path.dirname(os.path.abspath(gold)), "polar_pkg.sv")).read()
    values = {}
    for name in ("K_MAX", "CRC_W"):
        found = re.findall(rf"localparam int {name}\s*=\s*(\d+);", package)
        if len(found) != 1:
            sys.exit(f"miter: {name} not found once in polar_pkg.sv")
        values[name] = int(found[0])
    frame_start = values["K_MAX"] - values["CRC_W"]
    header = text[text.index("(\n  input  logic            clk"):text.index(");")]
    ports = re.findall(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$", header, re.M)
    names = [name for _, _, name in ports]
    for needed in ("clk", "rst_n", "init", "a_len", "leaf_start", "leaf_mask", "sort_valid", "pruned", "stop"):
        if needed not in names:
            sys.exit(f"miter: port {needed} not found")
    inputs, lines, gold_pins, gate_pins, checks = [], [], [], [], []
    for direction, width, name in ports:
        width = (width or "").replace("PW", str(max(1, (int(list_size) - 1).bit_length())))
        width = width.replace("L", list_size)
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
            if name.startswith("x_") and "a_len" not in chosen:
                continue
            if name == "x_frame_skip":
                checks += ["      assert (!seen_init || g_x_frame_skip == frame_start - init_a_len);",
                           "      assert (!seen_init || init_before || m_x_frame_skip == frame_start - init_a_len);"]
            elif name == "x_crc_slot":
                if "survivor_timing" in chosen:
                    checks.append("      assert (!survivor_slot || g_x_crc_slot == m_x_crc_slot);")
            elif name == "x_table_valid":
                checks += ["      assert (g_x_table_valid == m_x_table_valid);",
                           "      assert (!g_x_table_valid || (seen_init && !init_before));",
                           "      assert (!seen_init || a_len_before == init_a_len);"]
            else:
                checks.append(f"      assert (g_{name} == m_{name});")
    for name in chosen:
        checks = ASSUMPTIONS[name] + checks
    body = [f"module miter ({', '.join(inputs)});"] + lines + [
        f"  tb_gold u_gold ({', '.join(gold_pins)});",
        f"  tb_gate u_gate ({', '.join(gate_pins)});",
        "  reg first = 1'b1;",
        "  always @(posedge clk) first <= 1'b0;",
        "  wire rst_both = rst_n && !first;",
        f"  wire [7:0] frame_start = 8'd{frame_start};",
        "  reg seen_init = 1'b0, init_before = 1'b0;",
        "  reg [7:0] init_a_len = 8'd0;",
        "  always @(posedge clk) begin",
        "    seen_init <= rst_both && (seen_init || init);",
        "    init_before <= init;",
        "    if (init) init_a_len <= a_len;",
        "  end",
        "  reg [7:0] a_len_before = 8'd0;",
        "  always @(posedge clk) a_len_before <= a_len;",
        "  wire take = leaf_start && leaf_mask != 4'd0;",
        "  // bit k: a take k + 1 cycles ago, with no reset since",
        "  reg [9:0] take_history = 10'd0;",
        "  always @(posedge clk) take_history <= rst_both ? {take_history[8:0], take} : 10'd0;",
        "  wire survivor_slot = rst_both && take_history[8] && !take_history[1];",
        "  always @(*) begin",
        "    if (!first) begin"] + checks + ["    end", "  end", "endmodule"]
    open(out, "w").write("\n".join(body) + "\n")


main()

"""Write the miter of two traceback copies (tb_gold and tb_gate).

usage: miter.py GOLD_SV LIST_SIZE OUT_SV

Both copies get the same inputs. The first cycle holds both in reset, and
every flop of both starts at 0 (the run script sets that), so the proof
covers the runs from that one power-up state through a reset; the
four-state reset test covers other power-up states. An output is compared
where its reader looks at it: out_fmt writes payload lane i only with
pay_we[i] and reads the job fields only with job_valid, and the store reads
its address only when enabled and its write data only when written. The
environment is held to dec_core's contract: no write and no close into a
half that is still full.

Beside the outputs, the miter asserts invariants over the registers that
mutate.py brings out (x_<name>). They are proved with the outputs, not
assumed, and they make the property inductive enough for the prover: each
register is equal in both copies, except where a change may leave a value
that no reader takes:

- queue entry e, while a pass runs and e is below the queue count;
- the walk registers and the queue count, while a pass runs (a walk that
  is still going when the pass ends is restarted before it is read again);
  the table word only while it is valid, and the walk word and its count
  only while the walk word is valid;
- pop_position[b], while a pass runs, ran in the cycle before, and bit b of
  the pop mask is set;
- frame_skip: the gold copy's equals 140 - A (the frame offset of the read
  half) while a pass runs, and the changed copy's from the second cycle of
  a pass on.

"A pass runs" means the state is neither IDLE nor FINISH.
"""
import os
import re
import sys


def package_value(folder, name):
    text = open(os.path.join(folder, "polar_pkg.sv")).read()
    found = re.findall(rf"localparam int {name}\s*=\s*(\d+);", text)
    if len(found) != 1:
        sys.exit(f"miter: {name} not found once in polar_pkg.sv")
    return int(found[0])


def state_codes(text):
    found = re.findall(r"typedef enum logic \[2:0\] \{(.*?)\} state_t;", text, re.S)
    if len(found) != 1:
        sys.exit("miter: the state type was not found once")
    names = [name.strip() for name in found[0].split(",")]
    if "IDLE" not in names or "FINISH" not in names:
        sys.exit("miter: IDLE or FINISH is not a state")
    return names.index("IDLE"), names.index("FINISH")


def entry(name, index, count, width):
    """Bits of unpacked entry index of x_<name>, concatenated from entry 0."""
    low = width * (count - 1 - index)
    return f"{name}[{low + width - 1}:{low}]"


def observe(name, depth):
    if name == "pay_index":
        return [f"      assert (!g_pay_we[{i}] || g_pay_index[{8 * i + 7}:{8 * i}] == m_pay_index[{8 * i + 7}:{8 * i}]);"
                for i in range(4)]
    if name == "pay_bit":
        return [f"      assert (!g_pay_we[{i}] || g_pay_bit[{i}] == m_pay_bit[{i}]);" for i in range(4)]
    if name in ("job_words", "job_tail", "job_status"):
        return [f"      assert (!g_job_valid || g_{name} == m_{name});"]
    if name == "f_addr":
        return [f"      assert (!g_f_en[{h}] || g_f_addr[{7 * h + 6}:{7 * h}] == m_f_addr[{7 * h + 6}:{7 * h}]);"
                for h in range(2)]
    if name == "f_wd":
        return ["      assert (!(|g_f_wr) || g_f_wd == m_f_wd);"]
    if name == "f_block":
        return ["      assume (!((tb_done || tb_wr_en) && g_f_block));",
                "      assert (g_f_block == m_f_block);"]
    # invariants over the registers
    if name == "x_queue":
        return [f"      assert (!(g_run && g_x_queue_count > {e}) || "
                f"g_{entry('x_queue', e, depth, 8)} == m_{entry('x_queue', e, depth, 8)});"
                for e in range(depth)]
    if name == "x_pop_position":
        return [f"      assert (!(g_run && was_run && g_x_pop_mask[{b}]) || "
                f"g_{entry('x_pop_position', b, 4, 8)} == m_{entry('x_pop_position', b, 4, 8)});"
                for b in range(4)]
    if name in ("x_walk_more", "x_table_valid", "x_walk_valid", "x_walk_group", "x_queue_count"):
        return [f"      assert (!g_run || g_{name} == m_{name});"]
    if name == "x_table_read":
        return [f"      assert (!(g_run && g_x_table_valid) || g_{name} == m_{name});"]
    if name in ("x_walk_position", "x_walk_count"):
        return [f"      assert (!(g_run && g_x_walk_valid) || g_{name} == m_{name});"]
    if name == "x_frame_skip":
        return ["      assert (!g_run || g_x_frame_skip == frame_start - g_a_len);",
                "      assert (!g_run || !was_run || m_x_frame_skip == frame_start - m_a_len);"]
    return [f"      assert (g_{name} == m_{name});"]


def main():
    gold, list_size, out = sys.argv[1], sys.argv[2], sys.argv[3]
    text = open(gold).read()
    folder = os.path.dirname(os.path.abspath(gold))
    frame_start = package_value(folder, "K_MAX") - package_value(folder, "CRC_W")
    idle, finish = state_codes(text)
    depth = re.findall(r"localparam int QUEUE_DEPTH = (\d+);", text)
    if len(depth) != 1:
        sys.exit("miter: QUEUE_DEPTH not found once")
    depth = int(depth[0])
    header = text[text.index("(\n  input  logic                      clk"):text.index(");")]
    ports = re.findall(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$", header, re.M)
    if len(ports) < 20:
        sys.exit(f"miter: only {len(ports)} ports parsed")
    names = [name for _, _, name in ports]
    for needed in ("x_state", "x_read_half", "x_half_a_len", "x_queue", "x_queue_count",
                   "x_pop_position", "x_pop_mask", "x_frame_skip", "x_walk_position"):
        if needed not in names:
            sys.exit(f"miter: port {needed} not found")
    inputs, lines, gold_pins, gate_pins, checks = [], [], [], [], []
    for direction, width, name in ports:
        width = (width or "").replace("LIST_SIZE", list_size)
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
            checks += observe(name, depth)
    body = [f"module miter ({', '.join(inputs)});"] + lines + [
        f"  tb_gold u_gold ({', '.join(gold_pins)});",
        f"  tb_gate u_gate ({', '.join(gate_pins)});",
        "  reg first = 1'b1;",
        "  always @(posedge clk) first <= 1'b0;",
        "  wire rst_both = rst_n && !first;",
        f"  wire g_run = g_x_state != 3'd{idle} && g_x_state != 3'd{finish};",
        "  reg was_run = 1'b0;",
        "  always @(posedge clk) was_run <= g_run;",
        f"  wire [7:0] frame_start = 8'd{frame_start};",
        "  wire [7:0] g_a_len = g_x_read_half ? g_x_half_a_len[7:0] : g_x_half_a_len[15:8];",
        "  wire [7:0] m_a_len = m_x_read_half ? m_x_half_a_len[7:0] : m_x_half_a_len[15:8];",
        "  always @(*) begin",
        "    if (!first) begin"] + checks + ["    end", "  end", "endmodule"]
    open(out, "w").write("\n".join(body) + "\n")


main()

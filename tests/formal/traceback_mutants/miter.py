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
"""
import re
import sys


def observe(name):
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
    return [f"      assert (g_{name} == m_{name});"]


def main():
    gold, list_size, out = sys.argv[1], sys.argv[2], sys.argv[3]
    text = open(gold).read()
    header = text[text.index("(\n  input  logic                      clk"):text.index(");")]
    ports = re.findall(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$", header, re.M)
    if len(ports) < 20:
        sys.exit(f"miter: only {len(ports)} ports parsed")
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
            checks += observe(name)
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

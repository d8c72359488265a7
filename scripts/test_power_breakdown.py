# ---------------------------------------------------------------------------
# test_power_breakdown.py  Tests of the power breakdown on a small netlist
# ---------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("power_breakdown.py")

NETLIST = """module adm_quad (clk, cfg_rdata);
 input clk;
 output [1:0] cfg_rdata;
 SDFHx1_ASAP7_75t_L \\g_lane[0].u_lane.stage_word[1][0]$_DFF_P_  (.CLK(clknet_0), .D(n1), .QN(n2));
 SDFHx1_ASAP7_75t_L \\g_lane[0].u_lane.u_config_rdata.g_slice[0].stored[0]$_DFF_P_  (.CLK(gclk), .D(n3), .QN(n4));
 ICGx4_ASAP7_75t_R \\g_lane[0].u_lane.u_config_rdata.g_slice[0].u_gate.u_icg  (.CLK(clknet_0), .ENA(n4), .SE(n5), .GCLK(gclk));
 BUFx8_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(clknet_0));
 AO21x1_ASAP7_75t_R _100_ (.A1(n2), .A2(n4), .B(n2), .Y(n1));
 BUFx2_ASAP7_75t_R hold1 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_L output1 (.A(n4), .Y(cfg_rdata[0]));
 TAPCELL_ASAP7_75t_L TAP_1 ();
endmodule
"""

ROWS = [
    ("g_lane[0].u_lane.stage_word[1][0]$_DFF_P_", "SDFHx1_ASAP7_75t_L", 1e-6),
    ("g_lane[0].u_lane.u_config_rdata.g_slice[0].stored[0]$_DFF_P_", "SDFHx1_ASAP7_75t_L", 2e-6),
    ("g_lane[0].u_lane.u_config_rdata.g_slice[0].u_gate.u_icg", "ICGx4_ASAP7_75t_R", 3e-6),
    ("clkbuf_0_clk", "BUFx8_ASAP7_75t_L", 4e-6),
    ("_100_", "AO21x1_ASAP7_75t_R", 5e-6),
    ("hold1", "BUFx2_ASAP7_75t_R", 6e-6),
    ("output1", "BUFx2_ASAP7_75t_L", 7e-6),
    ("TAP_1", "TAPCELL_ASAP7_75t_L", 0.0),
]


def run(tmp_path, rows, netlist=NETLIST):
    table = tmp_path / "instances.tsv"
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    lines += [f"{name}\t{cell}\t{power}\t0\t0\t{power}" for name, cell, power in rows]
    table.write_text("\n".join(lines) + "\n")
    verilog = tmp_path / "final.v"
    verilog.write_text(netlist)
    return subprocess.run([sys.executable, str(SCRIPT), "--instances", str(table), "--netlist", str(verilog),
                           "--run", "test"], capture_output=True, text=True)


def figure(text, key):
    for line in text.splitlines():
        if line.startswith(key + " "):
            return float(line.split()[-1])
    raise AssertionError(f"no row {key} in\n{text}")


def test_sums_by_kind_and_unit(tmp_path):
    result = run(tmp_path, ROWS)
    assert result.returncode == 0, result.stderr
    out = result.stdout
    assert figure(out, "flip-flops") == 0.003
    assert figure(out, "hold buffers") == 0.006
    assert figure(out, "repair buffers") == 0.007
    assert figure(out, "logic") == 0.005
    # The gate, its flop and the hold buffer ahead of that flop count with
    # the configuration; the AO21 feeds a lane stage register; the port
    # buffer counts with the ports.
    assert figure(out, "configuration") == 0.011
    assert figure(out, "lane stages") == 0.006
    assert figure(out, "clock tree") == 0.004
    assert figure(out, "partition ports and pool") == 0.007


def test_instance_missing_from_netlist_fails(tmp_path):
    rows = ROWS + [("_999_", "AND2x2_ASAP7_75t_R", 1e-6)]
    result = run(tmp_path, rows)
    assert result.returncode != 0
    assert "not in the netlist" in result.stderr


def test_unreadable_row_fails(tmp_path):
    rows = ROWS[:-1] + [("_100_", "AO21x1_ASAP7_75t_R", "n/a")]
    result = run(tmp_path, rows)
    assert result.returncode != 0

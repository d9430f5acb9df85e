# ==============================================================================
# test_rules.py  Verdicts of the test rule check on small netlists
# ==============================================================================

import os
import subprocess
import sys

import pytest

DFT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, DFT)

from rules.checks import Design, run_rules                      # noqa: E402
from rules.liberty import read_libraries                        # noqa: E402
from rules.verilog import VerilogError, parse_netlist           # noqa: E402

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
VIEWS = [os.path.join(KIT, name) for name in (
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz")]

# Two chains (two flops with an inverter between them, and one flop), one
# clock gate, a tie, and a spare flop tied low.
CLEAN = """
module tiny (clk, scan_en, a, y, scan_in, scan_out);
 input clk;
 input scan_en;
 input a;
 output y;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire se, gclk, q0, q0_bar, q1, q2, n1, high, low;

 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se));
 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(a), .SE(se), .GCLK(gclk));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(a), .SE(se), .SI(scan_in[0]), .QN(q0));
 INVx1_ASAP7_75t_R scan_inverter (.A(q0), .Y(q0_bar));
 SDFHx1_ASAP7_75t_R f1 (.CLK(gclk), .D(n1), .SE(se), .SI(q0_bar), .QN(q1));
 BUFx2_ASAP7_75t_R scan_out_0_buffer (.A(q1), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(q1), .SE(se), .SI(scan_in[1]), .QN(q2));
 assign scan_out[1] = q2;
 NAND2x1_ASAP7_75t_R g1 (.A(q0), .B(high), .Y(n1));
 TIEHIx1_ASAP7_75t_R tie_high (.H(high));
 AND2x2_ASAP7_75t_R g2 (.A(q2), .B(a), .Y(y));
 SDFHx1_ASAP7_75t_R spare_f (.CLK(low), .D(low), .SE(low), .SI(low));
 TIELOx1_ASAP7_75t_R spare_tie (.L(low));
endmodule
"""

# A loop through g1 and an inverter, and an undriven input of g2
FAULTY = CLEAN.replace(".B(high), .Y(n1)", ".B(n2), .Y(n1)") \
              .replace(" TIEHIx1_ASAP7_75t_R tie_high (.H(high));",
                       " INVx1_ASAP7_75t_R loop_inverter (.A(n1), .Y(n2));") \
              .replace(".B(a), .Y(y)", ".B(floating), .Y(y)")


@pytest.fixture(scope="module")
def cells():
    return read_libraries(VIEWS)


def verdicts(cells, text):
    rules = run_rules(Design(parse_netlist(text), cells))
    return {rule.key: rule for rule in rules}


def failed(rules):
    return sorted(key for key, rule in rules.items() if not rule.passed)


# ------------------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------------------

def test_cell_kinds(cells):
    flop = cells["SDFHx1_ASAP7_75t_R"]
    assert (flop.kind, flop.clock_pin, flop.scan_enable, flop.scan_in) == ("flop", "CLK", "SE", "SI")
    assert flop.shift_inversion == 1 and flop.output_inversion == {"QN": 0} and not flop.falling
    assert cells["SDFLx1_ASAP7_75t_R"].falling
    gate = cells["ICGx1_ASAP7_75t_R"]
    assert gate.kind == "clock_gate" and gate.gate_test_opens and gate.gate_inverts == 0
    assert cells["DHLx1_ASAP7_75t_R"].kind == "latch"
    assert (cells["TIELOx1_ASAP7_75t_R"].kind, cells["TIELOx1_ASAP7_75t_R"].tie_value) == ("tie", 0)
    assert cells["INVx1_ASAP7_75t_R"].kind == "inverter"
    assert cells["BUFx2_ASAP7_75t_R"].kind == "buffer"
    assert cells["NAND2x1_ASAP7_75t_R"].kind == "logic"


# ------------------------------------------------------------------------------
# Clean and faulty netlists
# ------------------------------------------------------------------------------

def test_clean_netlist_passes(cells):
    rules = verdicts(cells, CLEAN)
    assert failed(rules) == []
    chains = [(len(chain["cells"]), chain["inversion"]) for chain in rules["R1"].chains]
    assert chains == [(2, 1), (1, 1)]
    assert len(rules["R1"].spares) == 1


def test_loop_and_undriven_net_fail(cells):
    rules = verdicts(cells, FAULTY)
    assert failed(rules) == ["R3", "R4"]
    assert "n1" in rules["R3"].offenders[0] and "n2" in rules["R3"].offenders[0]
    assert any("floating" in offender for offender in rules["R4"].offenders)


def test_cut_chain_fails_r1(cells):
    text = CLEAN.replace(".SI(q0_bar)", ".SI(low)")
    rules = verdicts(cells, text)
    assert failed(rules) == ["R1"]
    assert any(offender.startswith("chain 0") for offender in rules["R1"].offenders)


def test_inverted_scan_enable_fails_r2(cells):
    text = CLEAN.replace("BUFx2_ASAP7_75t_R se_buffer", "INVx1_ASAP7_75t_R se_buffer")
    assert failed(verdicts(cells, text)) == ["R2"]


def test_clock_through_logic_fails_r2(cells):
    text = CLEAN.replace("f2 (.CLK(clk)", "f2 (.CLK(y)")
    rules = verdicts(cells, text)
    assert failed(rules) == ["R2"]
    assert "f2" in rules["R2"].offenders[0]


def test_falling_edge_fails_r2(cells):
    text = CLEAN.replace("SDFHx1_ASAP7_75t_R f2", "SDFLx1_ASAP7_75t_R f2")
    assert any("falling edge" in offender for offender in verdicts(cells, text)["R2"].offenders)


def test_latch_and_used_spare_fail_r4(cells):
    text = CLEAN.replace(".SI(low));", ".SI(low), .QN(spare_q));") \
                .replace("endmodule", " DHLx1_ASAP7_75t_R latch (.CLK(clk), .D(spare_q), .Q(latch_q));\nendmodule")
    offenders = verdicts(cells, text)["R4"].offenders
    assert any("is a latch" in offender for offender in offenders)
    assert any(offender.startswith("spare spare_f drives") for offender in offenders)


def test_unreadable_netlist_is_an_error():
    with pytest.raises(VerilogError):
        parse_netlist(CLEAN.replace("endmodule", "always @(posedge clk) x <= y;\nendmodule"))


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("text, status, verdict", [
    (CLEAN, 0, "test rules: PASS"),
    (FAULTY, 1, "test rules: FAIL R3 R4"),
    ("module tiny (a); input a; BUFx2_ASAP7_75t_R b (.A(a)", 1, "test rules: FAIL cannot read"),
])
def test_command_line(tmp_path, text, status, verdict):
    netlist = tmp_path / "tiny.v"
    netlist.write_text(text)
    report = tmp_path / "report.txt"
    result = subprocess.run([sys.executable, os.path.join(DFT, "test_rules.py"), str(netlist),
                             "--liberty", *VIEWS, "--report", str(report)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == status
    assert result.stdout.strip().splitlines()[-1].startswith(verdict)

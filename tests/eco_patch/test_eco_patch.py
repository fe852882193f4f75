import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / 'scripts' / 'eco_patch.py'

LIBERTY = '''
library (eco_test) {
  type (bus2) { base_type : array; data_type : bit; bit_width : 2; bit_from : 1; bit_to : 0; downto : true; }
  cell (BUFx2_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (INVx1_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (AND2x2_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (OR2x2_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A + B)"; }
  }
  cell (XOR2x1_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * !B) + (!A * B)"; }
  }
  cell (AO21x1_ASAP7_75t_L) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A1 * A2) + (B)"; }
  }
  cell (FAx1_ASAP7_75t_L) {
    pin (CON) { direction : output; function : "(!A * !B) + (!A * !CI) + (!B * !CI)"; }
    pin (SN) { direction : output; function : "(A * B * !CI) + (A * !B * CI) + (!A * B * CI) + (!A * !B * !CI)"; }
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (CI) { direction : input; }
  }
  cell (TIELOx1_ASAP7_75t_L) {
    pin (L) { direction : output; function : "0"; }
  }
  cell (DFFHQNx1_ASAP7_75t_L) {
    pin (QN) { direction : output; function : "IQN"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "!D"; }
  }
  cell (SDFHx1_ASAP7_75t_L) {
    pin (QN) { direction : output; function : "IQN"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)"; }
  }
  cell (ICGx1_ASAP7_75t_L) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") { table : "L L L : - : L"; }
    pin (GCLK) { direction : output; state_function : "CLK & IQ"; }
    pin (CLK) { direction : input; clock : true; clock_gate_clock_pin : true; }
    pin (ENA) { direction : input; clock_gate_enable_pin : true; }
    pin (SE) { direction : input; clock_gate_test_pin : true; }
  }
  cell (ram2) {
    bus (rd) { bus_type : bus2; direction : output; }
    bus (wd) { bus_type : bus2; direction : input; }
    pin (clk) { direction : input; clock : true; }
  }
}
'''

# ROUTED NETLIST
# The flag register (with one copy) computes a & b, the select register a & c, the output y is
# flag ^ b, and the RAM writes {b, a}. Routing added an input buffer, an output buffer, a scan
# chain and a tap cell.
ROUTED = r'''
module top (clk, scan_en, a, b, c, scan_in, scan_out, y, q);
 input clk;
 input scan_en;
 input a;
 input b;
 input c;
 input scan_in;
 output scan_out;
 output y;
 output [1:0] q;
 wire net1;
 wire n1;
 wire \u_top.flag[0]$_DFF_P__qn ;
 BUFx2_ASAP7_75t_L input1 (.A(a),
    .Y(net1));
 AND2x2_ASAP7_75t_L _101_ (.A(net1),
    .B(b),
    .Y(n1));
 SDFHx1_ASAP7_75t_L \u_top.flag[0]$_DFF_P_  (.CLK(clk),
    .D(n1),
    .QN(\u_top.flag[0]$_DFF_P__qn ),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L \u_top.flag[0]$_DFF_P__clone1  (.CLK(clk),
    .D(n1),
    .QN(qc),
    .SE(scan_en),
    .SI(\u_top.flag[0]$_DFF_P__qn ));
 INVx1_ASAP7_75t_L _102_ (.A(qc),
    .Y(n2));
 SDFHx1_ASAP7_75t_L \u_top.hold$_DFF_P_  (.CLK(clk),
    .D(n2),
    .QN(q2),
    .SE(scan_en),
    .SI(qc));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(q2),
    .Y(scan_out));
 AND2x2_ASAP7_75t_L _104_ (.A(net1),
    .B(c),
    .Y(n4));
 SDFHx1_ASAP7_75t_L \u_top.sel$_DFF_P_  (.CLK(clk),
    .D(n4),
    .QN(q4),
    .SE(scan_en),
    .SI(q2));
 XOR2x1_ASAP7_75t_L _103_ (.A(n2),
    .B(b),
    .Y(n3));
 BUFx2_ASAP7_75t_L output1 (.A(n3),
    .Y(y));
 ram2 \u_top.u_ram  (.rd({q[1], q[0]}),
    .wd({b, net1}),
    .clk(clk));
 TAPCELL_ASAP7_75t_L PHY_TAP_1 ();
endmodule
'''

CLONES = '''register   loads copies  loads of each copy
u_top.flag\\[0\\]$_DFF_P_   2  2  1,1
'''

# NEW NETLIST
# The flag register now computes a | (b & c), the select register (a & c) | (b & c), y is
# flag ^ c, and a two-bit counter behind a new clock gate (enabled by c) counts up.
NEW = r'''
module top(clk, scan_en, a, b, c, scan_in, scan_out, y, q);
  input clk;
  input scan_en;
  input a;
  input b;
  input c;
  input scan_in;
  output scan_out;
  output y;
  output [1:0] q;
  wire [1:0] cnt_qn;
  AO21x1_ASAP7_75t_L _001_ (
    .A1(b),
    .A2(c),
    .B(a),
    .Y(_d1_)
  );
  DFFHQNx1_ASAP7_75t_L \u_top.flag[0]$_DFF_P_  (
    .CLK(clk),
    .D(_d1_),
    .QN(_fq_)
  );
  INVx1_ASAP7_75t_L _002_ (
    .A(_fq_),
    .Y(_f_)
  );
  DFFHQNx1_ASAP7_75t_L \u_top.hold$_DFF_P_  (
    .CLK(clk),
    .D(_f_),
    .QN(_hq_)
  );
  XOR2x1_ASAP7_75t_L _003_ (
    .A(_f_),
    .B(c),
    .Y(y)
  );
  ICGx1_ASAP7_75t_L \u_top.u_count_gate.u_cell  (
    .GCLK(_gclk_),
    .CLK(clk),
    .ENA(c),
    .SE(scan_en)
  );
  DFFHQNx1_ASAP7_75t_L \u_top.cnt[0]$_DFF_P_  (
    .CLK(_gclk_),
    .D(cnt_qn[0]),
    .QN(cnt_qn[0])
  );
  TIELOx1_ASAP7_75t_L _004_ (
    .L(_zero_)
  );
  FAx1_ASAP7_75t_L _005_ (
    .A(cnt_qn[0]),
    .B(cnt_qn[1]),
    .CI(_zero_),
    .SN(_sn_)
  );
  INVx1_ASAP7_75t_L _006_ (
    .A(_sn_),
    .Y(_d2_)
  );
  DFFHQNx1_ASAP7_75t_L \u_top.cnt[1]$_DFF_P_  (
    .CLK(_gclk_),
    .D(_d2_),
    .QN(cnt_qn[1])
  );
  AND2x2_ASAP7_75t_L _008_ (
    .A(a),
    .B(c),
    .Y(_ac_)
  );
  AND2x2_ASAP7_75t_L _009_ (
    .A(b),
    .B(c),
    .Y(_bc_)
  );
  OR2x2_ASAP7_75t_L _010_ (
    .A(_ac_),
    .B(_bc_),
    .Y(_d4_)
  );
  DFFHQNx1_ASAP7_75t_L \u_top.sel$_DFF_P_  (
    .CLK(clk),
    .D(_d4_),
    .QN(_sq_)
  );
  BUFx2_ASAP7_75t_L _007_ (
    .A(_zero_),
    .Y(scan_out)
  );
  ram2 \u_top.u_ram  (
    .rd(q),
    .wd({ b, a }),
    .clk(clk)
  );
endmodule
'''


def run(tmp_path, *extra):
    (tmp_path / 'cells.lib').write_text(LIBERTY)
    (tmp_path / 'routed.v').write_text(ROUTED)
    (tmp_path / 'new.v').write_text(NEW)
    (tmp_path / 'clones.txt').write_text(CLONES)
    command = [sys.executable, str(SCRIPT), '--old', str(tmp_path / 'routed.v'),
               '--clones', str(tmp_path / 'clones.txt'), '--new', str(tmp_path / 'new.v'),
               '--liberty', str(tmp_path / 'cells.lib'), '--patch', str(tmp_path / 'eco.patch'),
               '--report', str(tmp_path / 'eco.txt'), *extra]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def test_patch_contents(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    lines = (tmp_path / 'eco.patch').read_text().splitlines()
    report = (tmp_path / 'eco.txt').read_text()

    # changed register, its copy and the output port
    assert 'disconnect u_top.flag[0]$_DFF_P_ D' in lines
    assert 'disconnect u_top.flag[0]$_DFF_P__clone1 D' in lines
    assert 'disconnect output1 A' in lines
    assert 'u_top.hold$_DFF_P_/D' not in report.split('Changed endpoints')[1].split('Added endpoints')[0]

    # added counter and clock gate, with requests for their clock and scan pins
    assert 'add_inst u_top.cnt[0]$_DFF_P_ SDFHx1_ASAP7_75t_L' in lines
    assert 'add_inst u_top.u_count_gate.u_cell ICGx1_ASAP7_75t_L' in lines
    assert 'clock u_top.cnt[1]$_DFF_P_ CLK _gclk_' in lines
    assert 'clock u_top.u_count_gate.u_cell GCLK _gclk_' in lines
    assert 'scan u_top.cnt[0]$_DFF_P_ SE scan_en' in lines
    assert 'scan u_top.u_count_gate.u_cell SE scan_en' in lines
    assert any(line.startswith('add_inst eco1_u') and line.endswith('FAx1_ASAP7_75t_L') for line in lines)

    # the select register keeps its routed net and gains the missing product
    assert 'endpoints rectified     1 (routed net kept and combined)' in report
    rectified = [line.split()[1] for line in lines if line.startswith('connect') and line.endswith(' n4')]
    assert len(rectified) == 1 and rectified[0].startswith('eco1_u')
    assert 'disconnect u_top.sel$_DFF_P_ D' in lines

    # the old AND is swept, the input buffer is reused, the scan output is left alone
    assert 'remove_inst _101_' in lines
    assert 'remove_inst input1' not in lines
    assert any(line.startswith('connect eco1_u') and line.endswith(' net1') for line in lines)
    assert 'scan outputs skipped    1' in report
    assert 'self-check              passed' in report
    assert not any('\\' in line or "1'b" in line for line in lines)


def test_same_inputs_same_patch(tmp_path):
    assert run(tmp_path).returncode == 0
    first = (tmp_path / 'eco.patch').read_bytes()
    assert run(tmp_path, '--seed', '1').returncode == 0
    assert (tmp_path / 'eco.patch').read_bytes() == first


def test_broken_patch_is_caught(tmp_path):
    result = run(tmp_path, '--break')
    assert result.returncode == 1
    assert 'broken on purpose' in result.stderr
    assert 'self-check: ' in result.stderr
    assert 'differs from the new netlist' in result.stderr
    assert not (tmp_path / 'eco.patch').exists()

#!/usr/bin/env python3
"""The shift mode's constraints time the flops behind a clock gate and both ends of a gated chain."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
LIBRARIES = ["asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
             "fakeram7_2048x39.lib", "fakeram7_256x34.lib", "fakeregfile_32x46.lib", "fakeram_256x64.lib",
             "fakeram_256x128.lib"]

# the block's ports, one bit for each bus that the constraints name by wildcard only. Chain 0 starts on a gated
# head that feeds an ungated flop, and chain 15 in the ring domain ends on a gated tail.
NETLIST = """module hdec (core_clk, core_rst_n, ring_clk, ring_rst_n,
  s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tuser, s_axis_tvalid, s_axis_tready,
  m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser, m_axis_tvalid, m_axis_tready,
  ring_in_data, ring_in_valid, ring_out_data, ring_out_valid, scan_en, test_mode, scan_in, scan_out);
  input core_clk, core_rst_n, ring_clk, ring_rst_n;
  input [0:0] s_axis_tdata, s_axis_tkeep, s_axis_tuser;
  input s_axis_tlast, s_axis_tvalid, m_axis_tready;
  output s_axis_tready;
  output [0:0] m_axis_tdata, m_axis_tkeep, m_axis_tuser;
  output m_axis_tlast, m_axis_tvalid;
  input [0:0] ring_in_data;
  input ring_in_valid;
  output [0:0] ring_out_data;
  output ring_out_valid;
  input scan_en, test_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire core_gated, head_q, next_q, chain_in;
  wire ring_gated, ring_head_q, ring_tail_q, ring_chain_in;

  ICGx4_ASAP7_75t_L gate (.CLK(core_clk), .ENA(next_q), .SE(scan_en), .GCLK(core_gated));
  BUFx2_ASAP7_75t_L in_buffer (.A(scan_in[0]), .Y(chain_in));
  SDFHx1_ASAP7_75t_L head (.CLK(core_gated), .D(next_q), .SE(scan_en), .SI(chain_in), .QN(head_q));
  SDFHx1_ASAP7_75t_L next (.CLK(core_clk), .D(head_q), .SE(scan_en), .SI(head_q), .QN(next_q));
  BUFx2_ASAP7_75t_L out_buffer (.A(next_q), .Y(scan_out[0]));

  ICGx4_ASAP7_75t_L ring_gate (.CLK(ring_clk), .ENA(ring_head_q), .SE(scan_en), .GCLK(ring_gated));
  BUFx2_ASAP7_75t_L ring_in_buffer (.A(scan_in[15]), .Y(ring_chain_in));
  SDFHx1_ASAP7_75t_L ring_head (.CLK(ring_clk), .D(ring_tail_q), .SE(scan_en), .SI(ring_chain_in), .QN(ring_head_q));
  SDFHx1_ASAP7_75t_L ring_tail (.CLK(ring_gated), .D(ring_head_q), .SE(scan_en), .SI(ring_head_q), .QN(ring_tail_q));
  BUFx2_ASAP7_75t_L ring_out_buffer (.A(ring_tail_q), .Y(scan_out[15]));
endmodule
"""

# name, path delay, from, to
PATHS = [
    ("hold from scan_in[0] into the gated head", "min", "[get_ports {scan_in[0]}]", "[get_pins head/SI]"),
    ("setup from the gated head to the next flop", "max", "[get_pins head/CLK]", "[get_pins next/SI]"),
    ("hold from the gated head to the next flop", "min", "[get_pins head/CLK]", "[get_pins next/SI]"),
    ("setup from the gated ring tail to scan_out[15]", "max", "[get_pins ring_tail/CLK]", "[get_ports {scan_out[15]}]"),
    ("hold from the gated ring tail to scan_out[15]", "min", "[get_pins ring_tail/CLK]", "[get_ports {scan_out[15]}]"),
    ("bound from scan_en to the core gate", "max", "[get_ports scan_en]", "[get_pins gate/SE]"),
    ("bound from scan_en to the ring gate", "max", "[get_ports scan_en]", "[get_pins ring_gate/SE]"),
]


def script(sdc, netlist):
    lines = [f"read_lef {PLATFORM / 'lef' / 'asap7_tech_1x_201209.lef'}",
             f"read_lef {PLATFORM / 'lef' / 'asap7sc7p5t_28_L_1x_220121a.lef'}"]
    lines += [f"read_liberty {PLATFORM / 'lib' / 'NLDM' / name}" for name in LIBRARIES]
    lines += [f"read_verilog {netlist}", "link_design hdec", "set ::clock_tree_built 1",
              "unset -nocomplain ::env(HDEC_TEST_FREE)", f"read_sdc {sdc}"]
    for index, (_, delay, start, end) in enumerate(PATHS):
        lines += [f'puts "path {index}"', f"report_checks -path_delay {delay} -from {start} -to {end}"]
    lines += ['puts "setup"', "check_setup -verbose", 'puts "end"']
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "shift.sdc"))
    parser.add_argument("--work", default=str(ROOT / "build" / "check_tests" / "shift_constraints"))
    arguments = parser.parse_args()

    work = Path(arguments.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "gated_chain.v"
    netlist.write_text(NETLIST)
    tcl = work / "gated_chain.tcl"
    tcl.write_text(script(Path(arguments.sdc).absolute(), netlist))
    try:
        result = subprocess.run(["openroad", "-no_splash", "-exit", str(tcl)], capture_output=True, text=True,
                                timeout=300)
    except (OSError, subprocess.TimeoutExpired) as problem:
        print(f"test_shift_constraints: fail, openroad did not run: {problem}")
        return 1
    output = result.stdout + result.stderr
    (work / "gated_chain.log").write_text(output)
    if result.returncode != 0 or "\nend\n" not in result.stdout:
        print(f"test_shift_constraints: fail, openroad exit {result.returncode}")
        print(output[-2000:])
        return 1

    passed = 0
    failed = 0
    sections = re.split(r"^path (\d+)$", result.stdout.split("\nsetup\n")[0], flags=re.M)
    reports = {int(sections[i]): sections[i + 1] for i in range(1, len(sections), 2)}
    for index, (name, _, _, _) in enumerate(PATHS):
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", reports.get(index, ""), flags=re.M)
        timed = slack is not None
        print(f"{name}: {'ok' if timed else 'WRONG'}, {f'slack {slack[1]} ps' if timed else 'No paths found'}")
        passed, failed = (passed + 1, failed) if timed else (passed, failed + 1)

    # a cell pin left unconstrained is a flop or gate that the mode does not time
    setup = result.stdout.split("\nsetup\n")[1]
    pins = [line.strip() for line in setup.splitlines() if re.match(r"^  \S+/\S+$", line)]
    unmatched = [line for line in output.splitlines() if re.search(r"not found|no valid objects", line)]
    print(f"no cell pin unconstrained: {'ok' if not pins else 'WRONG'}, {len(pins)}", *pins)
    print(f"every constraint matches: {'ok' if not unmatched else 'WRONG'}, {len(unmatched)}")
    for line in unmatched:
        print(f"    {line}")
    passed, failed = (passed + 1, failed) if not pins else (passed, failed + 1)
    passed, failed = (passed + 1, failed) if not unmatched else (passed, failed + 1)

    print(f"test_shift_constraints: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

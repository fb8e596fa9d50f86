"""The synchroniser first-stage check on small hand-written netlists: it passes
on a design whose first stages all match the scan flow's pattern, and fails on
each kind of fault that it is there to find."""
import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "check_sync_stages.py")
PORTS = ("clk:clock ring_clk:clock rst_n:async mbist_start:async test_mode:static "
         "ring_in:ring_clk *:clk")

HEADER = """module isu (clk, ring_clk, rst_n, test_mode, mbist_start, ring_in, data_in, out);
 input clk;
 input ring_clk;
 input rst_n;
 input test_mode;
 input mbist_start;
 input ring_in;
 input data_in;
 output out;
"""

# A reset synchroniser with its test bypass, a no-reset synchroniser on an
# asynchronous pin, a handshake request synchronised from the ring clock, a
# holding register read across under the handshake and a plain register.
GOOD = """ TIEHIx1_ASAP7_75t_L tie (.H(one));
 DFFASRHQNx1_ASAP7_75t_L \\u_reset.meta$_DFF_PN0_  (.CLK(clk), .D(one), .QN(meta_n), .RESETN(rst_n), .SETN(one));
 INVx1_ASAP7_75t_L inv0 (.A(meta_n), .Y(meta_q));
 DFFASRHQNx1_ASAP7_75t_L \\u_reset.release_n$_DFF_PN0_  (.CLK(clk), .D(meta_q), .QN(release_q), .RESETN(rst_n), .SETN(one));
 AO22x1_ASAP7_75t_L \\u_reset.u_bypass  (.A1(test_mode), .A2(rst_n), .B1(test_n), .B2(release_q), .Y(core_rst_n));
 INVx1_ASAP7_75t_L inv1 (.A(test_mode), .Y(test_n));
 DFFHQNx1_ASAP7_75t_L \\u_start.meta$_DFF_P_  (.CLK(clk), .D(mbist_start), .QN(start_meta_n));
 DFFHQNx1_ASAP7_75t_L \\u_start.q$_DFF_P_  (.CLK(clk), .D(start_meta_n), .QN(start_q));
 DFFHQNx1_ASAP7_75t_L \\ring_request$_DFF_P_  (.CLK(ring_clk), .D(ring_in), .QN(request_n));
 DFFHQNx1_ASAP7_75t_L \\u_request.meta$_DFF_P_  (.CLK(clk), .D(request_n), .QN(request_meta_n));
 DFFHQNx1_ASAP7_75t_L \\u_request.q$_DFF_P_  (.CLK(clk), .D(request_meta_n), .QN(request_q));
 DFFHQNx1_ASAP7_75t_L \\holding$_DFF_P_  (.CLK(ring_clk), .D(ring_in), .QN(holding_n));
 AND2x2_ASAP7_75t_L take (.A(holding_n), .B(request_q), .Y(taken));
 DFFASRHQNx1_ASAP7_75t_L \\config$_DFF_PN0_  (.CLK(clk), .D(taken), .QN(config_n), .RESETN(core_rst_n), .SETN(one));
 AND3x1_ASAP7_75t_L mix (.A(config_n), .B(start_q), .C(data_in), .Y(mixed));
 DFFHQNx1_ASAP7_75t_L \\plain$_DFF_P_  (.CLK(clk), .D(mixed), .QN(out));
"""


def run(body, expect=3, qualified="holding*"):
    with tempfile.NamedTemporaryFile("w", suffix=".v", delete=False) as handle:
        handle.write(HEADER + body + "endmodule\n")
        path = handle.name
    try:
        result = subprocess.run(
            [sys.executable, SCRIPT, "--netlist", path, "--module", "isu", "--ports", PORTS,
             "--qualified", qualified, "--expect", str(expect)],
            capture_output=True, text=True, check=False)
    finally:
        os.unlink(path)
    return result.returncode, result.stdout + result.stderr


class SyncStages(unittest.TestCase):
    def test_good_design_passes(self):
        code, output = run(GOOD)
        self.assertEqual(code, 0, output)
        self.assertIn("3 first stages, 3 flops match", output)

    def test_first_stage_outside_the_pattern_fails(self):
        # The BIST start's first stage under a name of its own, as in a design
        # whose synchroniser is written out beside the wrapper
        code, output = run(GOOD.replace("\\u_start.meta$_DFF_P_", "\\u_mbist.start_meta$_DFF_P_"))
        self.assertNotEqual(code, 0, output)
        self.assertIn("u_mbist.start_meta$_DFF_P_ is a first stage (asynchronous input mbist_start)", output)
        self.assertIn("2 flops match", output)

    def test_unsynchronised_crossing_fails(self):
        # The plain register reads the ring clock's register directly
        code, output = run(GOOD.replace(".C(data_in)", ".C(request_n)"))
        self.assertNotEqual(code, 0, output)
        self.assertIn("plain$_DFF_P_ is a first stage (data of ring_clk)", output)

    def test_unqualified_holding_register_fails(self):
        code, output = run(GOOD, qualified="none*")
        self.assertNotEqual(code, 0, output)
        self.assertIn("config$_DFF_PN0_ is a first stage (data of ring_clk)", output)

    def test_reset_release_outside_the_pattern_fails(self):
        code, output = run(GOOD.replace("\\u_reset.meta$_DFF_PN0_", "\\u_reset.first$_DFF_PN0_"))
        self.assertNotEqual(code, 0, output)
        self.assertIn("u_reset.first$_DFF_PN0_ is a first stage (released by asynchronous input rst_n)", output)

    def test_second_stage_in_the_pattern_fails(self):
        code, output = run(GOOD.replace("\\u_start.q$_DFF_P_", "\\u_start.meta_q$_DFF_P_"))
        self.assertNotEqual(code, 0, output)
        self.assertIn("u_start.meta_q$_DFF_P_ matches *.meta* but is no synchroniser's first stage", output)

    def test_count_differs_fails(self):
        code, output = run(GOOD, expect=4)
        self.assertNotEqual(code, 0, output)
        self.assertIn("3 first stages found, 4 expected", output)

    def test_unclassed_port_fails(self):
        body = GOOD.replace(".C(data_in)", ".C(other)")
        with tempfile.NamedTemporaryFile("w", suffix=".v", delete=False) as handle:
            handle.write(HEADER.replace(" output out;", " input other;\n output out;") + body + "endmodule\n")
            path = handle.name
        try:
            result = subprocess.run(
                [sys.executable, SCRIPT, "--netlist", path, "--module", "isu", "--ports", "clk:clock ring_clk:clock",
                 "--expect", "3"], capture_output=True, text=True, check=False)
        finally:
            os.unlink(path)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("has no class", result.stdout)


if __name__ == "__main__":
    unittest.main()

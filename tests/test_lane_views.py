"""The top's copy of a lane view on a small hand-written Liberty: input setup arcs raised to
their budgets, and with --output-budgets each clock-to-output arc of a budgeted output given
a raised copy with a condition of its own while the lane's own arcs stay as they were."""
import os
import re
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "isu", "lane_views.py")

LIB = """library (isu_lane) {
  cell (isu_lane) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("150.0");
        }
      }
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("140.0");
        }
      }
    }
    pin("ctl") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("10.0,20.0");
        }
      }
    }
    pin("fail") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("290.0,300.0",\\
 "500.0,510.0");
        }
        rise_transition(template_3) {
 values("9.0,15.0");
        }
        cell_fall(template_2) {
 values("280.0,290.0",\\
 "295.0,305.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("305.0,315.0",\\
 "320.0,330.0");
        }
        cell_fall(template_2) {
 values("295.0,305.0",\\
 "310.0,320.0");
        }
      }
    }
    pin("spare_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("100.0,110.0");
        }
      }
    }
  }
}
"""

REFERENCE = "u_ref/CLK"
SDC = f"""create_clock -name clk -period 1.000000 [get_ports {{clk}}]
set_clock_uncertainty -setup 0.030000 clk
set_input_delay 0.700000 -clock [get_clocks {{clk}}] -max -add_delay -reference_pin [get_pins {{{REFERENCE}}}] [get_ports {{ctl}}]
set_input_delay 0.050000 -clock [get_clocks {{clk}}] -min -add_delay -reference_pin [get_pins {{{REFERENCE}}}] [get_ports {{ctl}}]
set_output_delay 0.600000 -clock [get_clocks {{clk}}] -max -add_delay -reference_pin [get_pins {{{REFERENCE}}}] [get_ports {{fail}}]
set_output_delay 0.000000 -clock [get_clocks {{clk}}] -min -add_delay -reference_pin [get_pins {{{REFERENCE}}}] [get_ports {{fail}}]
"""

# corner, mean latency, registers, reference early, reference late
INSERTION = "slow 155.0 10 144.0 168.0\nfast 100.0 10 94.0 108.0\n"


def pin_group(text, name):
    return re.search(r'pin\("' + re.escape(name) + r'"\) \{.*?\n    \}\n', text, flags=re.S).group(0)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.\d+", text)]


class LaneViews(unittest.TestCase):
    def run_views(self, lib=LIB, sdc=SDC, flags=()):
        with tempfile.TemporaryDirectory() as folder:
            paths = {}
            for name, text in (("lib", lib), ("sdc", sdc), ("insertion", INSERTION)):
                paths[name] = os.path.join(folder, name)
                with open(paths[name], "w") as handle:
                    handle.write(text)
            output = os.path.join(folder, "out.lib")
            result = subprocess.run([sys.executable, SCRIPT, "--lib", paths["lib"], "--insertion", paths["insertion"],
                                     "--corner", "slow", "--extra", "20", "--budgets", paths["sdc"],
                                     "--output", output, *flags], capture_output=True, text=True)
            text = ""
            if os.path.exists(output):
                with open(output) as handle:
                    text = handle.read()
            return result, text

    def test_inputs_only(self):
        result, text = self.run_views()
        self.assertEqual(result.returncode, 0, result.stderr)
        # 1000 - 30 - 168 - 700 = 102 ps
        self.assertEqual(numbers(pin_group(text, "ctl").split("values")[1]), [102.0, 102.0])
        self.assertEqual(pin_group(text, "fail"), pin_group(LIB, "fail"))
        self.assertNotIn("output_budget", text)

    def test_output_budgets(self):
        result, text = self.run_views(flags=("--output-budgets",))
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("4 delay tables of 1 outputs raised", result.stdout)
        group = pin_group(text, "fail")
        arcs = re.findall(r"\n      timing\(\) \{\n.*?\n      \}", group, flags=re.S)
        self.assertEqual(len(arcs), 4)
        original = re.findall(r"\n      timing\(\) \{\n.*?\n      \}", pin_group(LIB, "fail"), flags=re.S)
        self.assertEqual(arcs[:2], original)
        # 144 + 1000 - 30 - 600 = 514 ps, delays above it kept
        self.assertIn('sdf_cond : "output_budget_0";', arcs[2])
        self.assertIn('sdf_cond : "output_budget_1";', arcs[3])
        self.assertNotIn("1'b1", arcs[2])
        rise = re.search(r"cell_rise\(template_2\) \{\n\s*values\((.*?)\);", arcs[2], flags=re.S).group(1)
        self.assertEqual(numbers(rise), [514.0, 514.0, 514.0, 514.0])
        self.assertEqual(numbers(re.search(r"rise_transition.*?\}", arcs[2], flags=re.S).group(0)), [9.0, 15.0])
        rise = re.search(r"cell_rise\(template_2\) \{\n\s*values\((.*?)\);", arcs[0], flags=re.S).group(1)
        self.assertEqual(numbers(rise), [290.0, 300.0, 500.0, 510.0])
        # an output without a budget keeps its one arc
        self.assertEqual(pin_group(text, "spare_out"), pin_group(LIB, "spare_out"))

    def test_output_budget_kept_where_the_arc_is_later(self):
        result, text = self.run_views(flags=("--output-budgets",))
        arcs = re.findall(r"\n      timing\(\) \{\n.*?\n      \}", pin_group(text, "fail"), flags=re.S)
        rise = re.search(r"cell_rise\(template_2\) \{\n\s*values\((.*?)\);", arcs[2], flags=re.S).group(1)
        self.assertEqual(numbers(rise), [514.0, 514.0, 514.0, 514.0])
        lib = LIB.replace('"500.0,510.0"', '"600.0,610.0"')
        result, text = self.run_views(lib=lib, flags=("--output-budgets",))
        arcs = re.findall(r"\n      timing\(\) \{\n.*?\n      \}", pin_group(text, "fail"), flags=re.S)
        rise = re.search(r"cell_rise\(template_2\) \{\n\s*values\((.*?)\);", arcs[2], flags=re.S).group(1)
        self.assertEqual(numbers(rise), [514.0, 514.0, 600.0, 610.0])

    def test_fails_without_an_output_budget(self):
        sdc = "\n".join(line for line in SDC.splitlines() if "set_output_delay" not in line) + "\n"
        result, _ = self.run_views(sdc=sdc, flags=("--output-budgets",))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no output budget", result.stderr)

    def test_fails_on_a_budgeted_output_without_a_pin_group(self):
        result, _ = self.run_views(sdc=SDC.replace("{fail}", "{missing}"), flags=("--output-budgets",))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("budgeted pins without a pin group", result.stderr)

    def test_fails_on_an_unread_budget(self):
        sdc = SDC.replace("-max -add_delay -reference_pin", "-max -reference_pin", 1)
        result, _ = self.run_views(sdc=sdc)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unread budget", result.stderr)


if __name__ == "__main__":
    unittest.main()

"""Tests of the wiring comparison on small DEF files"""

import pathlib
import subprocess
import sys
import tempfile
import unittest

SCRIPT = pathlib.Path(__file__).with_name("compare_wiring.py")

LAYOUT = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
    - u_clk BUFx4_ASAP7_75t_L + FIXED ( 3240 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 72 + SHAPE FOLLOWPIN ( 0 1080 ) ( 10000 1080 )
      NEW M2 72 + SHAPE FOLLOWPIN ( 0 2160 ) ( 10000 2160 ) ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( u_clk A ) + USE CLOCK
      + ROUTED M4 ( 0 5000 ) ( 3300 * )
      NEW M3 ( 3300 5000 ) ( * 2200 ) VIA23 ;
    - a ( u_inv Y ) ( u_buf A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1100 ) ( 2200 * )
      NEW M1 ( 1200 1100 ) VIA12 ;
    - b ( u_buf Y ) ( u_inv A ) + USE SIGNAL
      + ROUTED M2 ( 2300 1100 ) RECT ( 5 -9 23 9 )
      NEW M3 ( 2300 1100 ) ( * 1900 ) ;
END NETS
END DESIGN
"""


class CompareWiring(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = pathlib.Path(self.folder.name)
        (self.path / "changed.txt").write_text("b\n")

    def tearDown(self):
        self.folder.cleanup()

    def run_compare(self, final_text, start_text=LAYOUT):
        (self.path / "start.def").write_text(start_text)
        (self.path / "final.def").write_text(final_text)
        result = subprocess.run(
            [sys.executable, str(SCRIPT), str(self.path / "start.def"), str(self.path / "final.def"),
             str(self.path / "changed.txt")], capture_output=True, text=True)
        verdict = result.stdout.strip().splitlines()[-1]
        return result.returncode, verdict, result.stdout

    def assert_verdict(self, final_text, passes, reason=None):
        code, verdict, output = self.run_compare(final_text)
        print(f"  {self.id().split('.')[-1]}: {verdict}")
        self.assertEqual(code == 0, passes, output)
        self.assertTrue(verdict.startswith("PASS" if passes else "FAIL"), output)
        if reason:
            self.assertIn(reason, output)

    def test_same_layout_passes(self):
        self.assert_verdict(LAYOUT, True)

    def test_changed_net_rerouted_passes(self):
        self.assert_verdict(LAYOUT.replace("NEW M3 ( 2300 1100 ) ( * 1900 ) ;", "NEW M3 ( 2300 1100 ) ( * 2500 ) ;"), True)

    def test_wires_in_another_order_and_direction_pass(self):
        rewritten = LAYOUT.replace(
            "+ ROUTED M2 ( 1200 1100 ) ( 2200 * )\n      NEW M1 ( 1200 1100 ) VIA12 ;",
            "+ ROUTED M1 ( 1200 1100 ) VIA12\n      NEW M2 ( 2200 1100 ) ( 1200 1100 ) ;")
        self.assert_verdict(rewritten, True)

    def test_moved_wire_fails(self):
        self.assert_verdict(LAYOUT.replace("( 1200 1100 ) ( 2200 * )", "( 1200 1136 ) ( 2200 * )"), False,
                            "1 untouched nets differ: a")

    def test_moved_clock_wire_fails(self):
        self.assert_verdict(LAYOUT.replace("( 0 5000 ) ( 3300 * )", "( 0 5036 ) ( 3300 * )"), False,
                            "1 untouched nets differ: clk")

    def test_moved_cell_fails(self):
        self.assert_verdict(LAYOUT.replace("PLACED ( 2160 1080 ) FS", "PLACED ( 2214 1080 ) FS"), False,
                            "1 components moved")

    def test_flipped_cell_fails(self):
        self.assert_verdict(LAYOUT.replace("PLACED ( 2160 1080 ) FS", "PLACED ( 2160 1080 ) N"), False,
                            "1 components moved")

    def test_resized_cell_fails(self):
        self.assert_verdict(LAYOUT.replace("u_buf BUFx2_ASAP7_75t_R", "u_buf BUFx3_ASAP7_75t_R"), False,
                            "1 components moved")

    def test_unlocked_cell_fails(self):
        self.assert_verdict(LAYOUT.replace("+ FIXED ( 3240 2160 )", "+ PLACED ( 3240 2160 )"), False,
                            "1 components moved")

    def test_removed_cell_fails(self):
        removed = LAYOUT.replace("COMPONENTS 3 ;", "COMPONENTS 2 ;").replace(
            "    - u_clk BUFx4_ASAP7_75t_L + FIXED ( 3240 2160 ) N ;\n", "")
        self.assert_verdict(removed, False, "1 components moved")

    def test_changed_special_net_fails(self):
        self.assert_verdict(LAYOUT.replace("( 0 2160 ) ( 10000 2160 )", "( 0 2160 ) ( 9000 2160 )"), False,
                            "special nets differ: VDD")

    def test_untouched_net_connection_fails(self):
        self.assert_verdict(LAYOUT.replace("- a ( u_inv Y ) ( u_buf A )", "- a ( u_inv Y ) ( u_clk A )"), False,
                            "1 untouched nets differ: a")

    def test_changed_net_without_wire_fails(self):
        unrouted = LAYOUT.replace(
            "+ USE SIGNAL\n      + ROUTED M2 ( 2300 1100 ) RECT ( 5 -9 23 9 )\n      NEW M3 ( 2300 1100 ) ( * 1900 ) ;",
            "+ USE SIGNAL ;")
        self.assert_verdict(unrouted, False, "1 changed nets have no wire: b")

    def test_changed_pin_fails(self):
        self.assert_verdict(LAYOUT.replace("+ PLACED ( 0 5000 ) N", "+ PLACED ( 0 5036 ) N"), False,
                            "other parts differ: PINS")

    def test_unparsed_line_fails(self):
        self.assert_verdict(LAYOUT.replace("END NETS", "    garbage\nEND NETS"), False, "could not run")

    def test_unknown_statement_fails(self):
        self.assert_verdict(LAYOUT.replace("DIEAREA", "DIEAREAS"), False, "could not run")

    def test_missing_section_fails(self):
        start = LAYOUT.index("SPECIALNETS 1 ;")
        end = LAYOUT.index("NETS 3 ;")
        self.assert_verdict(LAYOUT[:start] + LAYOUT[end:], False, "no SPECIALNETS section")

    def test_wrong_statement_count_fails(self):
        self.assert_verdict(LAYOUT.replace("NETS 3 ;", "NETS 4 ;"), False, "its head says 4")

    def test_cut_file_fails(self):
        self.assert_verdict(LAYOUT[:LAYOUT.index("END NETS")], False, "could not run")

    def test_missing_changed_net_fails(self):
        (self.path / "changed.txt").write_text("b\nnot_there\n")
        self.assert_verdict(LAYOUT, False, "changed nets missing from the final DEF: not_there")

    def test_missing_file_fails(self):
        (self.path / "changed.txt").unlink()
        self.assert_verdict(LAYOUT, False, "could not run")


if __name__ == "__main__":
    unittest.main(verbosity=2)

# ccalf ECO script tests

import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]

LEF = """VIA VIA23 Default
  LAYER M2 ;
 RECT -0.014 -0.009 0.014 0.009 ;
  LAYER M3 ;
 RECT -0.009 -0.014 0.009 0.014 ;
  LAYER V2 ;
 RECT -0.009 -0.009 0.009 0.009 ;
END VIA23

VIA VIA56 Default
  LAYER M5 ;
 RECT -0.012 -0.027 0.012 0.027 ;
  LAYER M6 ;
 RECT -0.023 -0.016 0.023 0.016 ;
  LAYER V5 ;
 RECT -0.012 -0.016 0.012 0.016 ;
END VIA56
"""

HEAD = """VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 0 ;
END VIAS
COMPONENTS 3 ;
    - u1 INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u2 INVx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - spare_c000_inv0 INVx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
"""

LONG_NET = """    - long ( u1 Y ) ( u9 A ) + USE SIGNAL
      + ROUTED M5 ( 1000 1000 ) ( * 5000 )
      NEW M6 ( 1000 5000 ) ( 4000 * )
      NEW M5 ( 1000 5000 ) VIA56 ;
"""


def nets(*entries):
    return f"NETS {len(entries)} ;\n" + "".join(entries) + "END NETS\nEND DESIGN\n"


RELEASE = HEAD + nets(
    "    - a ( u1 Y ) ( u2 A ) + USE SIGNAL\n      + ROUTED M2 ( 1000 1000 ) ( 2000 * )\n"
    "      NEW M2 ( 2000 1000 ) VIA23 ;\n",
    LONG_NET,
    "    - tie ( spare_c000_tie0 L ) ( spare_c000_inv0 A ) + USE SIGNAL\n      + ROUTED M2 ( 3000 1000 ) ( 3100 * ) ;\n")

PATCHED = HEAD + nets(
    "    - a ( u1 Y ) ( spare_c000_inv0 A ) + USE SIGNAL ;\n",
    LONG_NET,
    "    - tie ( spare_c000_tie0 L ) + USE SIGNAL ;\n",
    "    - eco_i1 ( spare_c000_inv0 Y ) ( u2 A ) + USE SIGNAL ;\n")

ROUTED = HEAD + nets(
    "    - a ( u1 Y ) ( spare_c000_inv0 A ) + USE SIGNAL\n      + ROUTED M2 ( 1000 1000 ) ( 3000 * ) ;\n",
    "    - long ( u1 Y ) ( u9 A ) + USE SIGNAL ;\n",
    "    - tie ( spare_c000_tie0 L ) + USE SIGNAL\n      + ROUTED M2 ( 3000 1000 ) ( 3050 * ) ;\n",
    "    - eco_i1 ( spare_c000_inv0 Y ) ( u2 A ) + USE SIGNAL\n      + ROUTED M3 ( 3100 1000 ) ( * 2000 ) ;\n")

CHANGED = "a\neco_i1\ntie\n"


class EcoScripts(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = pathlib.Path(self.folder.name)
        for name, text in (("tech.lef", LEF), ("release.def", RELEASE), ("patched.def", PATCHED),
                           ("routed.def", ROUTED), ("changed.txt", CHANGED)):
            (self.path / name).write_text(text)

    def tearDown(self):
        self.folder.cleanup()

    def run_script(self, script, *args):
        return subprocess.run([sys.executable, str(ROOT / "scripts" / script), *args],
                              capture_output=True, text=True)

    def splice(self, routed="routed.def", nets="changed.txt"):
        return self.run_script("splice_def.py", "--patched", str(self.path / "patched.def"),
                               "--routed", str(self.path / routed), "--nets", str(self.path / nets),
                               "--out", str(self.path / "eco.def"))

    def check(self, eco="eco.def"):
        return self.run_script("check_eco_def.py", "--release", str(self.path / "release.def"),
                               "--eco", str(self.path / eco), "--lef", str(self.path / "tech.lef"),
                               "--nets", str(self.path / "changed.txt"))

    def test_splice_and_check_pass(self):
        splice = self.splice()
        self.assertEqual(splice.returncode, 0, splice.stdout + splice.stderr)
        eco = (self.path / "eco.def").read_text()
        self.assertIn("( 3000 * ) ;", eco)
        self.assertIn(LONG_NET, eco)
        check = self.check()
        self.assertEqual(check.returncode, 0, check.stdout + check.stderr)
        self.assertIn("eco_i1", check.stdout)
        self.assertIn("PASS", check.stdout)

    def test_splice_refuses_other_pins(self):
        (self.path / "bad.def").write_text(ROUTED.replace("( u2 A ) + USE SIGNAL\n      + ROUTED M3",
                                                          "( u1 A ) + USE SIGNAL\n      + ROUTED M3"))
        splice = self.splice(routed="bad.def")
        self.assertNotEqual(splice.returncode, 0)
        self.assertIn("pins of eco_i1 differ", splice.stderr)

    def test_splice_refuses_unrouted_net(self):
        (self.path / "more.txt").write_text(CHANGED + "long\n")
        splice = self.splice(nets="more.txt")
        self.assertNotEqual(splice.returncode, 0)
        self.assertIn("long has no wiring", splice.stderr)

    def test_check_fails_on_moved_cell(self):
        self.assertEqual(self.splice().returncode, 0)
        eco = (self.path / "eco.def").read_text().replace("( 2000 1080 )", "( 2054 1080 )")
        (self.path / "moved.def").write_text(eco)
        check = self.check("moved.def")
        self.assertEqual(check.returncode, 1)
        self.assertIn("FAIL 1 components changed", check.stdout)

    def test_check_fails_above_m5(self):
        self.assertEqual(self.splice().returncode, 0)
        eco = (self.path / "eco.def").read_text().replace("NEW M5 ( 1000 5000 ) VIA56", "NEW M5 ( 1000 5048 ) VIA56")
        (self.path / "upper.def").write_text(eco)
        check = self.check("upper.def")
        self.assertEqual(check.returncode, 1)
        self.assertIn("long", check.stdout)
        self.assertIn("M5 V5", check.stdout)
        self.assertIn("nets changed on M6 to M9", check.stdout)


if __name__ == "__main__":
    unittest.main()

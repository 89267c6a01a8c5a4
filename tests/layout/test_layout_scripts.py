"""Tests of the layout comparison scripts on small hand-written inputs (make layout-tests)."""
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HEADER = "name\tmaster\tx\ty\torient\tclass\n"
CELLS = [
    "clkbuf_0_clk\tBUFx12f_ASAP7_75t_SL\t1000\t2000\tR0\ttree",
    "u_a.q_reg\tSDFHx1_ASAP7_75t_L\t3000\t4000\tMX\tlogic",
]


def run(*args):
    return subprocess.run([sys.executable, *args], capture_output=True, text=True, cwd=ROOT)


class CompareCells(unittest.TestCase):
    def write(self, folder, name, lines):
        path = Path(folder) / name
        path.write_text(HEADER + "\n".join(lines) + "\n")
        return str(path)

    def test_equal_lists_pass(self):
        with tempfile.TemporaryDirectory() as folder:
            first = self.write(folder, "a.tsv", CELLS)
            second = self.write(folder, "b.tsv", list(reversed(CELLS)))
            result = run("scripts/compare_cells.py", first, second)
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
            self.assertIn("pass, all 2 cells equal", result.stdout)

    def test_moved_tree_buffer_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            first = self.write(folder, "a.tsv", CELLS)
            second = self.write(folder, "b.tsv", [CELLS[0].replace("\t1000\t", "\t1054\t"), CELLS[1]])
            result = run("scripts/compare_cells.py", first, second)
            self.assertEqual(result.returncode, 1)
            self.assertIn("clkbuf_0_clk: x 1000 -> 1054", result.stdout)

    def test_other_master_and_missing_cell_fail(self):
        with tempfile.TemporaryDirectory() as folder:
            first = self.write(folder, "a.tsv", CELLS)
            second = self.write(folder, "b.tsv", [CELLS[0].replace("BUFx12f", "BUFx8")])
            result = run("scripts/compare_cells.py", first, second)
            self.assertEqual(result.returncode, 1)
            self.assertIn("FAIL 2 of 2 cells differ", result.stdout)

    def test_unreadable_list_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            first = self.write(folder, "a.tsv", CELLS)
            bad = Path(folder) / "bad.tsv"
            bad.write_text("name\tmaster\n")
            self.assertNotEqual(run("scripts/compare_cells.py", first, str(bad)).returncode, 0)
            self.assertNotEqual(run("scripts/compare_cells.py", first, str(Path(folder) / "none.tsv")).returncode, 0)


class CongestionCompare(unittest.TestCase):
    LOG = ("[INFO GRT-9038] Overflow of the first routes: 10 tracks on 8 gcell edges, 1 edges short of tracks.\n"
           "[INFO GRT-9010] {edges} gcell edges exceed the adjusted capacity by {edges} tracks; all have free tracks.\n")
    ENTRY = ("violation type: Horizontal congestion\n\tsrcs: net:a net:{net}\n\tcomment: capacity:4 usage:5 congestion:1\n"
             "\tbbox = ({x:.4f}, 10.0000) - ({x2:.4f}, 10.5700) on Layer -\n")

    def build(self, folder, skip=()):
        (Path(folder) / "congestion").mkdir()
        for form, edges, entries in (("with", 3, [(1.0, "spare_c001_tie0_net"), (2.0, "b")]),
                                     ("untied", 2, [(2.0, "b")]), ("without", 1, [(3.0, "b")])):
            if form in skip:
                continue
            (Path(folder) / f"congestion_{form}.log").write_text(self.LOG.format(edges=edges))
            (Path(folder) / "congestion" / f"{form}.rpt").write_text(
                "".join(self.ENTRY.format(net=net, x=x, x2=x + 0.57) for x, net in entries))

    def test_counts_and_tie_nets(self):
        with tempfile.TemporaryDirectory() as folder:
            self.build(folder)
            result = run("scripts/congestion_compare.py", "--dir", folder)
            self.assertEqual(result.returncode, 0, result.stderr)
            self.assertIn("the tie cells and nets: first route +1 edges; final report 1 edges added, 0 gone", result.stdout)
            self.assertIn("the spare cells: first route +1 edges; final report 1 edges added, 1 gone", result.stdout)
            self.assertIn("final edges of the full database that carry a tie net: 1", result.stdout)

    def test_missing_form_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            self.build(folder, skip=("untied",))
            self.assertNotEqual(run("scripts/congestion_compare.py", "--dir", folder).returncode, 0)


if __name__ == "__main__":
    unittest.main()

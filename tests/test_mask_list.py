#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "mask_list.py"
sys.path.insert(0, str(SCRIPT.parent))
import mask_copies  # noqa: E402

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELLS = PLATFORM / "gds" / "asap7sc7p5t_28_R_220121a.gds"
MASTERS = ("NAND2x1p5_ASAP7_75t_R", "INVx2_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R")


# SYNTHETIC BLOCK
# A few kit cells in one row under M2 and M3 wires, V1 and V2 cuts and M2 pin labels

def write_block(path, extra=None):
    library = db.Layout()
    library.read(str(CELLS))
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell("pimseq")
    x = 0
    for master in MASTERS:
        source = library.cell(master)
        target = layout.create_cell(master)
        target.copy_tree(source)
        top.insert(db.CellInstArray(target.cell_index(), db.Trans(x, 0)))
        x += source.bbox().width()

    def um(value):
        return round(value / layout.dbu)

    m2, v1, m3, v2, label = (layout.layer(*key) for key in ((20, 0), (21, 0), (30, 0), (25, 0), (20, 251)))
    for track in range(4):
        y = um(0.3 + 0.144 * track)
        top.shapes(m2).insert(db.Box(0, y, x, y + um(0.018)))
        top.shapes(v1).insert(db.Box(um(0.2) + um(0.3) * track, y, um(0.218) + um(0.3) * track, y + um(0.018)))
        top.shapes(label).insert(db.Text(f"net{track}", db.Trans(um(0.1), y)))
    top.shapes(m3).insert(db.Box(um(0.2), 0, um(0.224), um(1.08)))
    top.shapes(v2).insert(db.Box(um(0.2), um(0.3), um(0.218), um(0.318)))
    if extra:
        extra(layout, top)
    layout.write(str(path))


class MaskListTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = Path(self.folder.name)
        self.old = self.path / "old.gds"
        write_block(self.old)

    def tearDown(self):
        self.folder.cleanup()

    def copy(self, name, change):
        layout = db.Layout()
        layout.read(str(self.old))
        change(layout, layout.cell("pimseq"))
        path = self.path / name
        layout.write(str(path))
        return path

    def run_list(self, new, *options, old=None):
        report = self.path / "report.txt"
        arguments = [sys.executable, str(SCRIPT), "--old", str(old or self.old), "--new", str(new),
                     "--platform", str(PLATFORM), "--report", str(report), *options]
        result = subprocess.run(arguments, capture_output=True, text=True, timeout=120)
        self.assertEqual(report.read_text().strip(), result.stdout.strip())
        return result.returncode, result.stdout

    def rows(self, output, result):
        return [line.split()[0] for line in output.splitlines() if f" {result} " in line]

    def test_same_layout_passes(self):
        status, output = self.run_list(self.old)
        self.assertEqual(status, 0, output)
        self.assertIn("mask set: (none)", output)
        self.assertEqual(self.rows(output, "differs"), [])
        self.assertIn("20/0    M2 drawing", output)
        self.assertIn("7/0     Gate drawing", output)

    def test_added_m2_shape_lists_m2(self):
        new = self.copy("added.gds", mask_copies.add_m2_shape)
        status, output = self.run_list(new)
        self.assertEqual(status, 0, output)
        self.assertEqual(self.rows(output, "differs"), ["20/0"])
        self.assertIn("mask set: M2\n", output)

    def test_moved_cell_fails(self):
        new = self.copy("moved.gds", lambda layout, cell: mask_copies.move_one_cell(layout, cell, "TIEHIx1_ASAP7_75t_R"))
        status, output = self.run_list(new)
        self.assertEqual(status, 1, output)
        differing = self.rows(output, "differs")
        for layer in ("7/0", "11/0", "19/0", "100/0"):
            self.assertIn(layer, differing)
        self.assertIn("problem: layers other than metal and via differ: ", output)
        self.assertRegex(output, r"mask set: .*Gate.*M1")

    def test_changed_cell_definition_lists_m1(self):
        def change(layout, cell):
            inverter = layout.cell("INVx2_ASAP7_75t_R")
            inverter.shapes(layout.layer(19, 0)).insert(db.Box(0, 400, 72, 480))
        status, output = self.run_list(self.copy("cell.gds", change))
        self.assertEqual(status, 0, output)
        self.assertEqual(self.rows(output, "differs"), ["19/0"])
        self.assertIn("mask set: M1\n", output)

    def test_pin_label_moved_and_layer_added(self):
        def change(layout, cell):
            labels = cell.shapes(layout.layer(20, 251))
            first = next(iter(labels.each()))
            labels.replace(first, first.text.moved(0, 72))
            cell.shapes(layout.layer(50, 0)).insert(db.Box(0, 0, 96, 4000))
        status, output = self.run_list(self.copy("labels.gds", change))
        self.assertEqual(status, 0, output)
        self.assertRegex(output, r"20/251\s+M2 pin\s+metal\s+both\s+differs\s+0\s+2")
        self.assertRegex(output, r"50/0\s+M5 drawing\s+metal\s+new\s+differs\s+1")
        self.assertIn("mask set: M2 M5\n", output)

    def test_unnamed_layer_fails(self):
        new = self.copy("unnamed.gds", lambda layout, cell: cell.shapes(layout.layer(31, 0)).insert(db.Box(0, 0, 400, 400)))
        status, output = self.run_list(new)
        self.assertEqual(status, 1, output)
        self.assertIn("no name in the kit's map for 31/0", output)
        status, output = self.run_list(new, "--name", "31/0=PLACEMENT_BLK")
        self.assertEqual(status, 1, output)
        self.assertIn("layers other than metal and via differ: PLACEMENT_BLK (31/0)", output)
        status, output = self.run_list(new, "--name", "31/0=PLACEMENT_BLK", old=new)
        self.assertEqual(status, 0, output)
        status, output = self.run_list(new, "--name", "20/0=M2")
        self.assertEqual(status, 1)
        self.assertIn("20/0 is already M2 drawing in the kit's map", output)

    def test_unreadable_inputs_fail(self):
        status, output = self.run_list(self.path / "missing.gds")
        self.assertEqual(status, 1)
        self.assertIn("no such file", output)
        truncated = self.path / "truncated.gds"
        truncated.write_bytes(self.old.read_bytes()[:3000])
        status, output = self.run_list(truncated)
        self.assertEqual(status, 1)
        self.assertIn(f"cannot read {truncated}", output)
        status, output = self.run_list(self.old, "--top", "other")
        self.assertEqual(status, 1)
        self.assertIn("has no cell other", output)


if __name__ == "__main__":
    unittest.main()

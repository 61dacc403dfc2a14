#!/usr/bin/env python3
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "mask_record.py"
sys.path.insert(0, str(ROOT / "tests"))
from test_mask_list import write_block  # noqa: E402


def add_strap(layout, top, offset=0.0):
    def um(value):
        return round(value / layout.dbu)
    m8 = layout.layer(80, 0)
    top.shapes(m8).insert(db.Path([db.Point(0, um(0.5 + offset)), db.Point(um(2.0), um(0.5 + offset))], um(1.6)))


class MaskRecordTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = Path(self.folder.name)
        self.gds = self.path / "block.gds"
        self.record = self.path / "record.tsv"
        write_block(self.gds, add_strap)
        self.assertEqual(self.run_script("write", self.gds).returncode, 0)

    def tearDown(self):
        self.folder.cleanup()

    def run_script(self, mode, gds, record=None):
        return subprocess.run([sys.executable, str(SCRIPT), mode, "--gds", str(gds), "--record", str(record or self.record)],
                              capture_output=True, text=True)

    def test_same_layout_passes(self):
        result = self.run_script("compare", self.gds)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("mask record: PASS", result.stdout)

    def test_moved_strap_fails_on_m8_alone(self):
        moved = self.path / "moved.gds"
        write_block(moved, lambda layout, top: add_strap(layout, top, 0.08))
        result = self.run_script("compare", moved)
        self.assertEqual(result.returncode, 1, result.stdout)
        differ = [line for line in result.stdout.splitlines() if line.startswith("differs")]
        self.assertEqual(differ, ["differs 80/0: 1 shapes in the record, 1 in the layout, digest differs"])

    def test_moved_cell_fails_on_its_layers(self):
        def shift_first(layout, top):
            add_strap(layout, top)
            instance = next(iter(top.each_inst()))
            instance.transform(db.Trans(round(0.054 / layout.dbu), 0))
        moved = self.path / "moved_cell.gds"
        write_block(moved, shift_first)
        result = self.run_script("compare", moved)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertNotIn("differs 80/0", result.stdout)
        self.assertIn("differs 1/0", result.stdout)

    def test_unparsed_record_line_fails(self):
        broken = self.path / "broken.tsv"
        broken.write_text(self.record.read_text() + "M8\tdrawing\n")
        result = self.run_script("compare", self.gds, broken)
        self.assertEqual(result.returncode, 2, result.stdout)
        self.assertIn("unparsed line", result.stdout)

    def test_missing_gds_fails(self):
        result = self.run_script("compare", self.path / "none.gds")
        self.assertEqual(result.returncode, 2, result.stdout)


if __name__ == "__main__":
    unittest.main()

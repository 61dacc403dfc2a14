#!/usr/bin/env python3
import gzip
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "base_record.py"
VERSIONS = "synthesis 1.0, layout 2.0"

LAYOUT = """VERSION 5.8 ;
DESIGN record_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - FILLER_0_12 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1728 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - u_core.q\\[0\\]$_DFF_P_ SDFHx1_ASAP7_75t_R
      + PLACED ( 2160 1350 ) FS ;
    - _001_ NAND2x1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_big SRAM_MACRO + FIXED ( 8000 3000 ) R180 ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
"""


class BaseRecordTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = Path(self.folder.name)
        self.record = self.path / "base.txt.gz"
        self.assertEqual(self.run_command("write", LAYOUT, "--versions", VERSIONS)[0], 0)

    def tearDown(self):
        self.folder.cleanup()

    def run_command(self, command, layout, *options):
        layout_path = self.path / "layout.def"
        layout_path.write_text(layout)
        result = subprocess.run([sys.executable, str(SCRIPT), command, "--def", str(layout_path),
                                 "--record", str(self.record), *options], capture_output=True, text=True)
        return result.returncode, result.stdout

    def count(self, output, kind):
        return int(next(line.split()[1] for line in output.splitlines() if line.startswith(kind + " ")))

    def test_record_is_sorted_and_deterministic(self):
        first = self.record.read_bytes()
        self.assertEqual(first[3], 0)
        self.assertEqual(first[4:8], b"\0\0\0\0")
        text = gzip.decompress(first).decode()
        self.assertIn("instances 5\n", text)
        self.assertIn(f"versions {VERSIONS}\n", text)
        body = text.split("\n\n", 1)[1].splitlines()
        self.assertEqual(body, sorted(body))
        self.assertIn("u_core.q\\[0\\]$_DFF_P_ SDFHx1_ASAP7_75t_R 2160 1350 FS", body)
        self.run_command("write", LAYOUT, "--versions", VERSIONS)
        self.assertEqual(self.record.read_bytes(), first)

    def test_same_layout_passes(self):
        status, output = self.run_command("compare", LAYOUT, "--versions", VERSIONS)
        self.assertEqual(status, 0, output)
        self.assertNotIn("note", output)

    def test_versions_alone_is_a_note(self):
        status, output = self.run_command("compare", LAYOUT, "--versions", "synthesis 1.1, layout 2.0")
        self.assertEqual(status, 0, output)
        self.assertIn("note: tool versions differ", output)

    def test_filler_moved_one_site_fails(self):
        status, output = self.run_command("compare", LAYOUT.replace("( 1728 1080 )", "( 1782 1080 )"))
        self.assertEqual(status, 1)
        self.assertEqual(self.count(output, "moved"), 1)
        self.assertIn("FILLER_0_12  (1728 1080) -> (1782 1080)", output)

    def test_every_kind_is_counted(self):
        layout = (LAYOUT.replace("NAND2x1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_SL")
                  .replace("1350 ) FS", "1350 ) N")
                  .replace("    - TAP_TAPCELL_ROW_0_1", "    - TAP_TAPCELL_ROW_0_2")
                  .replace("( 20000 10000 )", "( 20000 10270 )"))
        status, output = self.run_command("compare", layout)
        self.assertEqual(status, 1)
        for kind, count in (("missing", 1), ("extra", 1), ("moved", 0), ("master", 1), ("orientation", 1),
                            ("diearea", 1)):
            self.assertEqual(self.count(output, kind), count, kind)

    def test_empty_versions_refused(self):
        status, output = self.run_command("write", LAYOUT, "--versions", " ")
        self.assertEqual(status, 1)
        self.assertIn("tool-versions string is empty", output)

    def test_damaged_inputs_fail(self):
        text = gzip.decompress(self.record.read_bytes()).decode()
        self.record.write_bytes(gzip.compress(text.replace("2160 1350", "2160 1620").encode()))
        status, output = self.run_command("compare", LAYOUT)
        self.assertEqual(status, 1)
        self.assertIn("body does not match its sha256", output)
        status, output = self.run_command("write", LAYOUT[:LAYOUT.index("END COMPONENTS")], "--versions", VERSIONS)
        self.assertEqual(status, 1)
        self.assertIn("no complete COMPONENTS section", output)
        status, output = self.run_command("write", LAYOUT.replace("COMPONENTS 5", "COMPONENTS 6"), "--versions", VERSIONS)
        self.assertEqual(status, 1)
        self.assertIn("declares 6 components and holds 5", output)


if __name__ == "__main__":
    unittest.main()

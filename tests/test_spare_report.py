#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tempfile
import unittest
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "spare_report.py"
sys.path.insert(0, str(SCRIPT.parent))
import spare_report  # noqa: E402

LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEFS = [LEF_DIR / "asap7_tech_1x_201209.lef"] + [LEF_DIR / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
                                                 for flavour in ("R", "L", "SL")]
MASTERS = spare_report.read_lef(LEFS)
ROLES = list(spare_report.ROLES.items())


# SYNTHETIC LAYOUT

def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class Case:
    def __init__(self):
        self.cells = {}
        self.nets = defaultdict(list)
        self.ports = {}

    def port(self, name, direction):
        self.ports[name] = direction
        self.nets[name].append(("PIN", name))

    def cell(self, name, master, x, y, **pins):
        self.cells[name] = [master, x, y]
        for pin, net in pins.items():
            self.nets[net].append((name, pin))

    def remove(self, name):
        del self.cells[name]
        for net in self.nets:
            self.nets[net] = [entry for entry in self.nets[net] if entry[0] != name]

    def reconnect(self, name, pin, net):
        for connections in self.nets.values():
            if (name, pin) in connections:
                connections.remove((name, pin))
        self.nets[net].append((name, pin))

    def centre(self, name):
        master, x, y = self.cells[name]
        width, height = MASTERS[master]["size"]
        return x + width / 2, y + height / 2

    def text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
                 "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 60000 ) ;",
                 f"COMPONENTS {len(self.cells)} ;"]
        for name, (master, x, y) in sorted(self.cells.items()):
            lines.append(f"    - {escape(name)} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;")
        lines += ["END COMPONENTS", f"PINS {len(self.ports)} ;"]
        for name, direction in sorted(self.ports.items()):
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;")
        nets = {net: connections for net, connections in self.nets.items() if connections}
        lines += ["END PINS", f"NETS {len(nets)} ;"]
        for net, connections in sorted(nets.items()):
            pins = " ".join(f"( {escape(instance)} {pin} )" for instance, pin in connections)
            lines.append(f"    - {escape(net)} {pins} + USE SIGNAL ;")
        lines += ["END NETS", "END DESIGN"]
        return "\n".join(lines) + "\n"


def input_pins(master):
    return [pin for pin, (direction, use) in MASTERS[master]["pins"].items()
            if direction == "INPUT" and use not in ("POWER", "GROUND")]


def add_cluster(case, number, x, y, clock):
    tie = f"spare{number}_lo"
    for role, master in ROLES:
        name = f"spare{number}_{role}"
        if role.startswith("flop"):
            chain = "_0" if role == "flop_0" else "_1"
            pins = {"D": tie, "CLK": clock, "SE": "scan_en", "SI": f"spare{number}_si{chain}",
                    "QN": f"spare{number}_so{chain}"}
        elif role == "tielo":
            pins = {"L": tie}
        elif role == "tiehi":
            pins = {"H": f"spare{number}_hi"}
        else:
            pins = {pin: tie for pin in input_pins(master)}
        case.cell(name, master, x, y, **pins)
        x += MASTERS[master]["size"][0]


def revision_name(bit, side):
    return f"u_csr.u_revision.g_bit[{bit}].{side}"


def base_case(revision=0x0002):
    case = Case()
    for port in ("clk_core", "clk_lane0", "scan_en", "scan_in"):
        case.port(port, "INPUT")
    case.port("scan_out", "OUTPUT")

    # Clock trees
    case.cell("clkbuf_core", "BUFx2_ASAP7_75t_R", 5.4, 2.7, A="clk_core", Y="clk_core_0")
    case.cell("u_packer0.u_icg", "ICGx1_ASAP7_75t_R", 6.48, 2.7, CLK="clk_core_0", ENA="pack_en", SE="scan_en",
              GCLK="pack_gclk")
    case.cell("clkinv_lane0", "INVx2_ASAP7_75t_R", 40.5, 2.7, A="clk_lane0", Y="clk_lane0_0")

    # Clusters
    add_cluster(case, "001", 10.8, 10.8, "clk_core_0")
    add_cluster(case, "002", 43.2, 10.8, "clk_lane0_0")

    # Registers
    register = {"SE": "scan_en", "SI": "scan_in"}
    case.cell("u_packer0.slot_q[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 10.8, 11.88, CLK="pack_gclk", D="pack_d",
              QN="pack_q", **register)
    case.cell("u_egress.rsp_q$_DFF_P_", "SDFHx1_ASAP7_75t_R", 14.04, 11.34, CLK="clk_core_0", D="rsp_d",
              QN="rsp_q", **register)
    case.cell("u_ebuf0.entry_q[3]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 43.2, 11.88, CLK="clk_lane0_0", D="entry_d",
              QN="entry_q", **register)
    case.cell("u_csr.ctrl_q$_DFF_P_", "SDFHx1_ASAP7_75t_R", 16.2, 12.42, CLK="clk_core_0", D="ctrl_d",
              QN="ctrl_q", **register)

    # Revision field
    for bit in range(16):
        x = 10.8 + bit * 1.08
        high = f"u_csr.revision[{bit}]" if revision >> bit & 1 else f"u_csr.u_revision.g_bit[{bit}].open"
        low = f"u_csr.u_revision.g_bit[{bit}].open" if revision >> bit & 1 else f"u_csr.revision[{bit}]"
        case.cell(revision_name(bit, "u_high"), "TIEHIx1_ASAP7_75t_R", x, 27.0, H=high)
        case.cell(revision_name(bit, "u_low"), "TIELOx1_ASAP7_75t_R", x + 0.162, 27.0, L=low)
        case.cell(f"u_csr.id_read_{bit}", "BUFx2_ASAP7_75t_R", x, 27.27, A=f"u_csr.revision[{bit}]")
    return case


def farthest_cell(case, cluster, point):
    names = [name for name in case.cells if name.startswith(f"spare{cluster}_")]
    return max(spare_report.distance(point, case.centre(name)) for name in names)


# RELEASE CASES

def release_case(revision=0x0003):
    case = base_case(revision)
    for number in ("001", "002"):
        case.nets[f"spare{number}_low"] = case.nets.pop(f"spare{number}_lo")
    case.cell("u_packer0.fix_source_a", "BUFx2_ASAP7_75t_R", 20.0, 10.8, A="pack_q", Y="u_packer0.fix_a")
    case.cell("u_packer0.fix_source_b", "BUFx2_ASAP7_75t_R", 20.0, 11.07, A="rsp_q", Y="u_packer0.fix_b")
    case.cell("u_packer0.fix_load", "BUFx2_ASAP7_75t_R", 12.0, 13.5, A="spare001_so_0")
    case.reconnect("spare001_nand2_0", "A", "u_packer0.fix_a")
    case.reconnect("spare001_nand2_0", "B", "u_packer0.fix_b")
    case.reconnect("spare001_nand2_0", "Y", "u_packer0.fix_y")
    # AOI22 as a NAND2 of A1 and A2, with B1 and B2 left on the tie
    case.reconnect("spare001_aoi22", "A1", "u_packer0.fix_y")
    case.reconnect("spare001_aoi22", "A2", "u_packer0.fix_a")
    case.reconnect("spare001_aoi22", "Y", "u_packer0.fix_d")
    case.reconnect("spare001_flop_0", "D", "u_packer0.fix_d")
    return case


USED = ("spare001_nand2_0", "spare001_aoi22", "spare001_flop_0",
        revision_name(0, "u_high"), revision_name(0, "u_low"))


def patch_text(case, names=USED):
    lines = ["# instance\tmaster\tpin\tnet"]
    for name in names:
        master = case.cells[name][0]
        for pin, (_, use) in MASTERS[master]["pins"].items():
            if use in ("POWER", "GROUND"):
                continue
            net = next((net for net, connections in case.nets.items() if (name, pin) in connections), "-")
            lines.append(f"{name}\t{master}\t{pin}\t{net}")
    return "\n".join(lines) + "\n"


def dont_touch_text(case, names=USED):
    cells = [name for name in case.cells
             if (name.startswith("spare") and "_flop_" not in name) or "u_revision" in name or name in names]
    nets = {net for net, connections in case.nets.items()
            if net.endswith("_low") or any(name in cells and "u_revision" in name for name, _ in connections)}
    for name in names:
        nets |= {net for net, connections in case.nets.items() if any(entry[0] == name for entry in connections)}
    lines = [f"cell\t{name}" for name in sorted(cells)] + [f"net\t{net}" for net in sorted(nets)]
    return "\n".join(lines) + "\n"


class SpareReportTest(unittest.TestCase):
    def run_report(self, case, *options, revision="0x0002", text=None):
        with tempfile.TemporaryDirectory() as folder:
            layout = Path(folder) / "case.def"
            layout.write_text(text if text is not None else case.text())
            report = Path(folder) / "report.txt"
            arguments = [sys.executable, str(SCRIPT), "--def", str(layout), "--lef", *map(str, LEFS),
                         "--revision", revision, "--report", str(report)]
            extra = []
            for option in options:
                if isinstance(option, tuple):
                    path = Path(folder) / option[0]
                    path.write_text(option[1])
                    extra.append(str(path))
                else:
                    extra.append(option)
            result = subprocess.run(arguments + extra, capture_output=True, text=True)
            written = report.read_text() if report.exists() else ""
        self.assertEqual(written.strip(), result.stdout.strip())
        return result.returncode, result.stdout

    def verdict(self, output, rule):
        line = next(line for line in output.splitlines() if line.startswith(rule))
        return line[20:].split()[0]

    def test_good_layout_passes(self):
        status, output = self.run_report(base_case())
        self.assertEqual(status, 0, output)
        self.assertIn("ID[15:0] = 0x0002, expected 0x0002", output)
        self.assertIn("2 spare clusters (2 complete)", output)
        self.assertEqual(output.splitlines()[-1], "PASS")

    def test_no_spares_fails(self):
        case = base_case()
        for name in [name for name in case.cells if name.startswith("spare") or "u_revision" in name]:
            case.remove(name)
        status, output = self.run_report(case)
        self.assertEqual(status, 1)
        self.assertIn("no spare clusters in the layout", output)
        self.assertIn("no revision cells", output)

    def test_cluster_removed_fails(self):
        case = base_case()
        for name in [name for name in case.cells if name.startswith("spare002_")]:
            case.remove(name)
        status, output = self.run_report(case)
        self.assertEqual(status, 1)
        self.assertEqual(self.verdict(output, "clusters complete"), "PASS")
        self.assertEqual(self.verdict(output, "cluster distance"), "FAIL")
        self.assertRegex(output, r"clk_lane0\s+1\s+1\s+none\s+u_ebuf0\.entry_q\[3\]")

    def test_revision_tie_removed_fails(self):
        case = base_case()
        case.remove(revision_name(5, "u_low"))
        status, output = self.run_report(case)
        self.assertEqual(status, 1)
        self.assertIn("bit 5 has no u_low cell", output)
        self.assertIn("ID[15:0] cannot be read", output)

    def test_revision_value_fails(self):
        status, output = self.run_report(base_case(), revision="0x0003")
        self.assertEqual(status, 1)
        self.assertIn("ID reads 0x0002, expected 0x0003", output)
        status, output = self.run_report(base_case(0x0003), revision="0x0003")
        self.assertEqual(status, 0, output)

    def test_revision_pair_apart_fails(self):
        case = base_case()
        case.cells[revision_name(7, "u_low")][1] += 0.27
        status, output = self.run_report(case)
        self.assertEqual(status, 1)
        self.assertIn("bit 7 pair is 0.270 um apart", output)
        case = base_case()
        case.cells[revision_name(8, "u_low")][1] += 0.216
        self.assertEqual(self.run_report(case)[0], 0)
        case.cells[revision_name(8, "u_low")][2] += 0.27
        status, output = self.run_report(case)
        self.assertIn("bit 8 pair lies in two rows", output)

    def test_revision_both_driving_fails(self):
        case = base_case()
        case.cell("u_csr.spy", "BUFx2_ASAP7_75t_R", 30.0, 30.0, A="u_csr.u_revision.g_bit[3].open")
        status, output = self.run_report(case)
        self.assertEqual(status, 1)
        self.assertIn("bit 3 has 2 loaded tie outputs", output)

    def test_flop_21um_away_fails(self):
        case = base_case()
        name = "u_csr.ctrl_q$_DFF_P_"
        case.cells[name][1:] = [10.8, 10.8]
        point = case.centre(name)
        # Left of the cluster in its row, 21 um from its farthest cell, then 19.98 um
        case.cells[name][1] -= 21.0 - farthest_cell(case, "001", point)
        self.assertAlmostEqual(farthest_cell(case, "001", case.centre(name)), 21.0)
        status, output = self.run_report(case)
        self.assertEqual(status, 1)
        self.assertRegex(output, r"clk_core\s+3\s+1\s+21\.00\s+u_csr\.ctrl_q\$_DFF_P_\s+spare001")
        case.cells[name][1] += 1.026
        status, output = self.run_report(case)
        self.assertEqual(status, 0, output)

    def test_non_rvt_spare_fails(self):
        case = base_case()
        case.cells["spare001_nand2_0"][0] = "NAND2x1p5_ASAP7_75t_L"
        status, output = self.run_report(case)
        self.assertEqual(status, 1)
        self.assertIn("spare001: spare001_nand2_0 is NAND2x1p5_ASAP7_75t_L, not NAND2x1p5_ASAP7_75t_R", output)
        self.assertEqual(self.verdict(output, "clusters complete"), "FAIL")

    def test_missing_role_and_loose_input_fail(self):
        case = base_case()
        case.remove("spare002_hold")
        case.reconnect("spare001_xor2", "B", "some_net")
        case.reconnect("spare001_flop_1", "D", "other_net")
        status, output = self.run_report(case)
        self.assertEqual(status, 1)
        self.assertIn("spare002: missing hold", output)
        self.assertIn("spare001_xor2 B not on the TIELO net", output)
        self.assertIn("spare001_flop_1 D not on the TIELO net", output)

    def test_cluster_flops_on_two_domains_fail(self):
        case = base_case()
        case.reconnect("spare001_flop_1", "CLK", "clk_lane0_0")
        status, output = self.run_report(case)
        self.assertEqual(status, 1)
        self.assertIn("flops on different clocks (clk_core, clk_lane0)", output)

    def test_untraced_clock_fails(self):
        case = base_case()
        case.cell("u_csr.clock_mux", "NAND2x1_ASAP7_75t_R", 20.0, 20.0, A="clk_core", B="ctrl_q", Y="odd_clock")
        case.reconnect("u_csr.ctrl_q$_DFF_P_", "CLK", "odd_clock")
        status, output = self.run_report(case)
        self.assertEqual(status, 1)
        self.assertIn("1 flip-flops: driven by u_csr.clock_mux (NAND2x1_ASAP7_75t_R)", output)

    def test_packer_far_from_gates_fails(self):
        case = base_case()
        name = "u_packer0.slot_q[0]$_DFF_P_"
        width = MASTERS["SDFHx1_ASAP7_75t_R"]["size"][0]
        case.cells[name][1:] = [case.centre("spare001_nand2_0")[0] - 10.8 - width / 2, 10.8]
        status, output = self.run_report(case)
        self.assertEqual(status, 1)
        self.assertEqual(self.verdict(output, "cluster distance"), "PASS")
        self.assertEqual(self.verdict(output, "gate distance"), "FAIL")
        self.assertRegex(output, r"u_packer0\s+nand2\s+1\s+10\.80\s+u_packer0\.slot_q\[0\]\$_DFF_P_\s+spare001_nand2_0")

    def test_truncated_layout_fails(self):
        text = base_case().text()
        status, output = self.run_report(None, text=text[:text.index("END NETS")])
        self.assertEqual(status, 1)
        self.assertIn("ends before END DESIGN", output)
        status, output = self.run_report(None, text=text.replace("COMPONENTS ", "COMPONENTS 1", 1))
        self.assertEqual(status, 1)
        self.assertIn("COMPONENTS and holds", output)

    def test_changed_registers_list_free_cells(self):
        case = base_case()
        case.reconnect("spare001_nand2_0", "A", "u_packer0.fix_a")
        case.cell("u_packer0.fix_load", "BUFx2_ASAP7_75t_R", 12.0, 13.5, A="u_packer0.fix_y")
        case.reconnect("spare001_nand2_0", "Y", "u_packer0.fix_y")
        changed = ("changed.txt", "# registers of the change\nu_packer0.slot_q[0]\nu_egress.rsp_q$_DFF_P_\n")
        status, output = self.run_report(case, "--changed", changed)
        self.assertEqual(status, 0, output)
        self.assertEqual(self.verdict(output, "clusters complete"), "report")
        nand = next(line for line in output.splitlines() if line.startswith("  nand2 "))
        self.assertNotIn("spare001_nand2_0", nand)
        self.assertIn("spare001_nand2_1", nand)
        self.assertNotIn("spare002", nand)
        status, output = self.run_report(case, "--changed", ("changed.txt", "u_packer0.no_such_q\n"))
        self.assertEqual(status, 1)
        self.assertIn("not in the layout: u_packer0.no_such_q", output)


    def run_release(self, case, patch=None, dont_touch=None, revision="0x0003"):
        patch = patch_text(case) if patch is None else patch
        dont_touch = dont_touch_text(case) if dont_touch is None else dont_touch
        return self.run_report(case, "--patch", ("patch.tsv", patch), "--dont-touch", ("dont_touch.tsv", dont_touch),
                               revision=revision)

    def test_release_passes(self):
        status, output = self.run_release(release_case())
        self.assertEqual(status, 0, output)
        self.assertEqual(self.verdict(output, "used cells"), "PASS")
        self.assertEqual(self.verdict(output, "unused cells"), "PASS")
        self.assertEqual(self.verdict(output, "dont_touch"), "PASS")
        self.assertEqual(self.verdict(output, "clusters complete"), "report")
        self.assertEqual(self.verdict(output, "cluster distance"), "report")
        self.assertIn("ID[15:0] = 0x0003, expected 0x0003", output)
        self.assertRegex(output, r"spare001\s+clk_core\s+1\s+2\s+2\s+0\s+1\s+1\s+1\s+1\s+1\s+1")
        self.assertRegex(output, r"spare002\s+clk_lane0\s+2\s+2\s+2\s+1\s+1\s+1\s+1\s+1\s+2\s+1")
        self.assertRegex(output, r"aoi22\s+1\n")
        self.assertRegex(output, r"revision high\s+1\n")

    def test_release_input_left_on_tie_fails(self):
        case = release_case()
        patch = patch_text(case)
        case.reconnect("spare001_nand2_0", "B", "spare001_low")
        status, output = self.run_release(case, patch=patch)
        self.assertEqual(status, 1)
        self.assertEqual(self.verdict(output, "used cells"), "FAIL")
        self.assertIn("spare001_nand2_0 B on spare001_low, the patch has u_packer0.fix_b", output)

    def test_release_unused_input_off_tie_fails(self):
        case = release_case()
        case.reconnect("spare002_xor2", "A", "some_net")
        status, output = self.run_release(case)
        self.assertEqual(status, 1)
        self.assertEqual(self.verdict(output, "used cells"), "PASS")
        self.assertEqual(self.verdict(output, "unused cells"), "FAIL")
        self.assertIn("spare002_xor2 A off spare002_low", output)

    def test_release_used_cell_not_dont_touch_fails(self):
        case = release_case()
        text = dont_touch_text(case).replace("cell\tspare001_aoi22\n", "")
        status, output = self.run_release(case, dont_touch=text)
        self.assertEqual(status, 1)
        self.assertEqual(self.verdict(output, "dont_touch"), "FAIL")
        self.assertIn("used cell spare001_aoi22 not dont_touch", output)
        text = dont_touch_text(case).replace("net\tu_packer0.fix_d\n", "")
        status, output = self.run_release(case, dont_touch=text)
        self.assertEqual(status, 1)
        self.assertIn("net u_packer0.fix_d of spare001_aoi22/Y not dont_touch", output)

    def test_release_wrong_revision_fails(self):
        case = release_case(revision=0x0002)
        status, output = self.run_release(case)
        self.assertEqual(status, 1)
        self.assertEqual(self.verdict(output, "revision field"), "FAIL")
        self.assertEqual(self.verdict(output, "used cells"), "PASS")
        self.assertIn("ID reads 0x0002, expected 0x0003", output)

    def test_release_inputs_that_cannot_be_read_fail(self):
        case = release_case()
        status, output = self.run_release(case, patch=patch_text(case) + "spare001_inv_0\tINVx2_ASAP7_75t_R\tA\n")
        self.assertEqual(status, 1)
        self.assertIn("unparsed line", output)
        status, output = self.run_release(case, dont_touch="# nothing\n")
        self.assertEqual(status, 1)
        self.assertIn("lists nothing", output)
        status, output = self.run_report(case, "--patch", ("patch.tsv", patch_text(case)), revision="0x0003")
        self.assertEqual(status, 1)
        self.assertIn("needs both --patch and --dont-touch", output)


if __name__ == "__main__":
    unittest.main()

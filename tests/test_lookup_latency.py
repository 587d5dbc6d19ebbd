import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "lookup_latency.py"

REMOVE_BANK = """
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
for inst in list(block.getInsts()):
    if inst.getName().replace("\\\\", "").startswith("g_bank[5].u_bank.memory.macro"):
        odb.dbInst.destroy(inst)
odb.write_db(db, sys.argv[2])
"""


def lookup_latency(*arguments, build):
    result = subprocess.run([sys.executable, str(SCRIPT), "--build", str(build), *arguments], cwd=ROOT,
                            capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout + result.stderr


# the database is named by LAYOUT_DB, and the tests that need one fail without it
@pytest.fixture(scope="module")
def layout():
    path = os.environ.get("LAYOUT_DB")
    assert path, "LAYOUT_DB must name a placed or routed database of hdec"
    assert Path(path).is_file(), f"LAYOUT_DB {path} not found"
    return Path(path).resolve()


def test_missing_database(tmp_path):
    code, output = lookup_latency("--layout", str(tmp_path / "none.odb"), build=tmp_path)
    assert code == 1
    assert "FAIL layout database" in output


def test_foreign_file(tmp_path):
    foreign = tmp_path / "notes.odb"
    foreign.write_text("not a database\n")
    code, output = lookup_latency("--layout", str(foreign), build=tmp_path)
    assert code == 1
    assert "FAIL bank distances not measured" in output


def test_bank_missing(layout, tmp_path):
    script = tmp_path / "remove_bank.py"
    script.write_text(REMOVE_BANK)
    damaged = tmp_path / "damaged.odb"
    subprocess.run(["openroad", "-python", "-no_splash", "-no_init", str(script), str(layout), str(damaged)],
                   check=True, capture_output=True, timeout=600)
    code, output = lookup_latency("--layout", str(damaged), build=tmp_path)
    assert code == 1
    assert "bank_distance: fail bank 5 has 0 fakeram7_2048x39 instances" in output


def test_over_limit(layout, tmp_path):
    code, output = lookup_latency("--layout", str(layout), "--limit", "6", build=tmp_path)
    assert code == 1
    assert "FIGURE lookup_latency_cycles 7" in output
    assert "FAIL bank 0, 1, 2, 3, 4, 5, 6, 7 over 6 cycles" in output
    assert "PASS" not in output


def test_netlist_without_bank(layout, tmp_path):
    netlist = tmp_path / "hdec.v"
    netlist.write_text("module hdec (clk);\n  input clk;\nendmodule\n")
    code, output = lookup_latency("--layout", str(layout), "--netlist", str(netlist), build=tmp_path)
    assert code == 1
    assert "FAIL the netlist has no instance g_bank[0].u_bank.memory.macro" in output

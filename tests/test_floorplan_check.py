"""The floorplan check and the feed-point generator fail on a damaged plan."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
BUILD = Path(os.environ.get("HDEC_BUILD", ROOT / "build/hdec"))
PLAN = BUILD / "reports/floorplan_plan.txt"
STAT = BUILD / "reports/synth_stat.txt"


def check_floorplan(plan, stat, flow=ROOT / "flow/config.mk", pending=ROOT / "signoff/pending"):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/check_floorplan.py"), "--flow", str(flow),
                             "--report", str(plan), "--synth-stat", str(stat), "--pending", str(pending)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def power_sources(toml, config=ROOT / "flow/config.mk"):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/power_sources.py"), "--check", "--config", str(config),
                             "--toml", str(toml)], capture_output=True, text=True)
    return result.returncode, result.stdout


@pytest.fixture(scope="module")
def plan_text():
    if not PLAN.exists() or not STAT.exists():
        pytest.fail(f"{PLAN} and {STAT} are needed: run the placed-design checks first")
    return PLAN.read_text()


def test_plan_passes(plan_text):
    code, output = check_floorplan(PLAN, STAT)
    assert code == 0, output


def test_smaller_core_fails(tmp_path, plan_text):
    plan = tmp_path / "plan.txt"
    plan.write_text(plan_text.replace("core 2.16 2.16 369.468 247.32", "core 2.16 2.16 357.21 239.76"))
    pending = tmp_path / "pending"
    pending.write_text("")
    code, output = check_floorplan(plan, STAT, pending=pending)
    assert code == 1 and "starting utilization" in output, output


def test_larger_synthesis_fails(tmp_path, plan_text):
    stat = tmp_path / "synth_stat.txt"
    stat.write_text("   Chip area for module '\\hdec': 50000.0\n")
    pending = tmp_path / "pending"
    pending.write_text("")
    code, output = check_floorplan(PLAN, stat, pending=pending)
    assert code == 1 and "FAIL starting utilization" in output, output


def test_listed_miss_passes(tmp_path, plan_text):
    stat = tmp_path / "synth_stat.txt"
    stat.write_text("   Chip area for module '\\hdec': 50000.0\n")
    pending = tmp_path / "pending"
    pending.write_text("floorplan_starting_utilization  not met: the repaired RTL fills more of the fixed outline\n")
    code, output = check_floorplan(PLAN, stat, pending=pending)
    assert code == 0 and "MISS starting utilization" in output, output


def test_stale_listing_fails(tmp_path, plan_text):
    stat = tmp_path / "synth_stat.txt"
    stat.write_text("   Chip area for module '\\hdec': 45019.8\n")
    pending = tmp_path / "pending"
    pending.write_text("floorplan_starting_utilization  not met\n")
    code, output = check_floorplan(PLAN, stat, pending=pending)
    assert code == 1 and "names no miss" in output, output


def test_missing_pending_fails(tmp_path, plan_text):
    code, output = check_floorplan(PLAN, STAT, pending=tmp_path / "absent")
    assert code == 1 and "check_floorplan: fail" in output, output


def test_missing_area_fails(tmp_path, plan_text):
    stat = tmp_path / "synth_stat.txt"
    stat.write_text("no area here\n")
    code, output = check_floorplan(PLAN, stat)
    assert code == 1 and "no chip area" in output, output


def test_feed_points_current():
    code, output = power_sources(ROOT / "signoff/hdec.toml")
    assert code == 0, output


def test_feed_points_stale(tmp_path):
    config = tmp_path / "config.mk"
    config.write_text((ROOT / "flow/config.mk").read_text().replace("DIE_AREA = 0 0 371.63 249.48",
                                                                    "DIE_AREA = 0 0 359.37 241.92"))
    code, output = power_sources(ROOT / "signoff/hdec.toml", config)
    assert code == 1 and "differ from the bump plan" in output, output

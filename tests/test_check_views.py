import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
# the views and the routed database they were written from, without which the tests fail
VIEWS = Path(os.environ.get("HDEC_VIEWS", ROOT / "build" / "hdec" / "views")).resolve()
ODB = Path(os.environ.get("HDEC_VIEWS_ODB", VIEWS.parent / "6_final.odb")).resolve()


def run_check(views, work):
    command = [sys.executable, str(ROOT / "scripts" / "check_views.py"), str(views), "--odb", str(ODB),
               "--work", str(work), "--threads", "2"]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    print(result.stderr[-2000:])
    return result.returncode, result.stdout


def linked_copy(target, leave_out=()):
    target.mkdir()
    for path in VIEWS.iterdir():
        if path.name not in leave_out:
            (target / path.name).symlink_to(path)
    return target


@pytest.fixture(scope="module")
def good_run(tmp_path_factory):
    assert VIEWS.is_dir(), f"no views in {VIEWS}: run make views or set HDEC_VIEWS"
    assert ODB.is_file(), f"no routed database {ODB}: set HDEC_VIEWS_ODB"
    return run_check(VIEWS, tmp_path_factory.mktemp("good"))


def test_built_views_pass(good_run):
    status, output = good_run
    assert status == 0
    assert "check_views: pass" in output
    assert "M7 boxes over a reserved track: 0, within one spacing of one: 0" in output
    assert len(re.findall(r"OpenSTA (slow|fast) (func|shift): worst setup slack -?\d", output)) == 4


def test_obstruction_on_reserved_track_fails(good_run, tmp_path):
    first, pitch = map(float, re.search(r"the first at x = ([\d.]+) um, pitch ([\d.]+) um", good_run[1]).groups())
    track = first + 100 * pitch
    views = linked_copy(tmp_path / "views", leave_out=("hdec.lef",))

    # one box of a wire's width on a reserved track, and one that comes within 0.02 um of the next one's wire
    lines = (VIEWS / "hdec.lef").read_text().splitlines()
    obstructions = lines.index("  OBS")
    layer = next(index for index in range(obstructions, len(lines)) if lines[index].split() == ["LAYER", "M7", ";"])
    lines[layer + 1:layer + 1] = [
        f"     RECT  {track - 0.016:.3f} 100 {track + 0.016:.3f} 101 ;",
        f"     RECT  {track + pitch + 0.036:.3f} 100 {track + pitch + 0.068:.3f} 101 ;",
    ]
    (views / "hdec.lef").write_text("\n".join(lines) + "\n")

    status, output = run_check(views, tmp_path / "work")
    assert status == 1
    assert "check_views: fail M7 LEF boxes that cover a reserved track: 1, on 1 tracks" in output
    assert "check_views: fail M7 LEF boxes that crowd a reserved track: 1, on 1 tracks" in output
    assert "check_views: pass" not in output


def test_missing_view_fails(good_run, tmp_path):
    views = linked_copy(tmp_path / "views", leave_out=("hdec.spef",))
    status, output = run_check(views, tmp_path / "work")
    assert status == 1
    assert "check_views: fail missing SPEF view hdec.spef" in output
    assert "check_views: fail not timed at slow in func" in output

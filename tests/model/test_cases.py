import re
import subprocess
import sys

import pytest

from conftest import ROOT

CASES = ROOT / "tests" / "cases"
NAMES = ["workload", "rect", "rrc", "alarm", "short"]
WIDTHS = {"params.hex": 8, "setup.hex": 12, "stim.hex": 56, "expect.hex": 20}


def rows(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("//") and "make_cases.py" in lines[0]
    return lines[1:]


@pytest.mark.parametrize("name", NAMES)
def test_case_format(name):
    folder = CASES / name
    params = [int(value, 16) for value in rows(folder / "params.hex")]
    assert len(params) == 8
    lines, writes, reads, alarm, warmup, frames = params[:6]
    assert params[6:] == [0, 0]
    assert alarm < 16 and warmup >= 4 and frames >= 1
    assert lines == 512 * (warmup + frames)
    for file, count in (("setup.hex", writes), ("stim.hex", lines), ("expect.hex", reads)):
        body = rows(folder / file)
        assert len(body) == count
        pattern = re.compile(f"[0-9a-f]{{{WIDTHS[file]}}}")
        assert all(pattern.fullmatch(row) for row in body)
    addresses = [int(row[:4], 16) for row in rows(folder / "setup.hex")]
    assert 0x0001 not in addresses and 0x0005 not in addresses


def test_committed_cases_match_the_generator(tmp_path):
    subprocess.run(
        [sys.executable, str(ROOT / "model" / "make_cases.py"), "--out", str(tmp_path)],
        check=True,
        capture_output=True,
    )
    for name in NAMES:
        for file in WIDTHS:
            fresh = (tmp_path / name / file).read_bytes()
            assert fresh == (CASES / name / file).read_bytes(), f"{name}/{file} is stale"

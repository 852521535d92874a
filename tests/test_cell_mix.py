import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "checks" / "cell_mix.py"
CASES = ROOT / "tests" / "cases" / "cell_mix"


def run(name, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / name), *extra],
                          capture_output=True, text=True)


def test_counts_flavours_and_hold_buffers():
    result = run("mixed.v", "--max-slvt-pct", "40")
    assert result.returncode == 0, result.stderr
    assert "standard cells 3" in result.stdout
    assert "SLVT 1 (33.3%)" in result.stdout
    assert "hold buffers 1" in result.stdout


def test_fails_over_the_slvt_limit():
    result = run("slvt_heavy.v")
    assert result.returncode != 0
    assert "SLVT share 50.0% over 32.0%" in result.stderr


def test_fails_on_an_unreadable_master():
    result = run("unreadable.v")
    assert result.returncode != 0
    assert "cannot read the threshold voltage" in result.stderr


def test_fails_on_a_missing_file():
    result = run("absent.v")
    assert result.returncode != 0


def test_counts_hold_buffers_at_register_file_inputs():
    result = run("macro_hold.v", "--max-slvt-pct", "40")
    assert result.returncode == 0, result.stderr
    assert "hold buffers at register-file inputs 3 on 2 of 4 inputs" in result.stdout


def test_fails_on_a_hold_buffer_without_its_output():
    result = run("hold_without_output.v", "--max-slvt-pct", "40")
    assert result.returncode != 0
    assert "without pins A and Y" in result.stderr

import os
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "lib" / "content_dates.py"
OLD = 1_600_000_000_000_000_000
NEW = 1_700_000_000_000_000_000


def run(tree, record):
    result = subprocess.run([sys.executable, str(SCRIPT), str(record), "--root", str(tree), "--verbose"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return result.stdout


def make_tree(tmp_path):
    tree = tmp_path / "tree"
    (tree / "rtl").mkdir(parents=True)
    (tree / "build").mkdir()
    source = tree / "rtl" / "unit.sv"
    source.write_text("module unit; endmodule\n")
    (tree / "build" / "result.v").write_text("ignored\n")
    os.utime(source, ns=(OLD, OLD))
    return tree, source, tmp_path / "dates.json"


def test_same_content_takes_back_its_first_date(tmp_path):
    tree, source, record = make_tree(tmp_path)
    assert "0 dates restored, 1 files new or changed" in run(tree, record)

    # A checkout rewrites the file with the same content and a new date
    source.write_text("module unit; endmodule\n")
    os.utime(source, ns=(NEW, NEW))
    assert "1 dates restored, 0 files new or changed" in run(tree, record)
    assert source.stat().st_mtime_ns == OLD


def test_changed_content_keeps_its_new_date(tmp_path):
    tree, source, record = make_tree(tmp_path)
    run(tree, record)

    source.write_text("module unit (input wire a); endmodule\n")
    os.utime(source, ns=(NEW, NEW))
    assert "0 dates restored, 1 files new or changed" in run(tree, record)
    assert source.stat().st_mtime_ns == NEW

    # Undoing the edit is a change of content too, since only the last content is kept
    source.write_text("module unit; endmodule\n")
    os.utime(source, ns=(NEW + 1, NEW + 1))
    assert "0 dates restored, 1 files new or changed" in run(tree, record)
    assert source.stat().st_mtime_ns == NEW + 1


def test_build_folder_is_not_tracked(tmp_path):
    tree, source, record = make_tree(tmp_path)
    run(tree, record)
    assert "build/result.v" not in record.read_text()
    assert "rtl/unit.sv" in record.read_text()

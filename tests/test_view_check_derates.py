import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "xbar_top" / "view_check_derates.py"


def check_arc(kind, rise, fall, clock="clk"):
    return f"""      timing() {{
        related_pin : "{clock}";
        timing_type : {kind}_rising;
        rise_constraint(scalar) {{
          values("{rise}");
        }}
        fall_constraint(scalar) {{
          values("{fall}");
        }}
      }}
"""


# A view in write_timing_model's form: two inputs with hold and setup arcs, and an
# output whose clock-to-output arc the script must leave alone
LIB = f"""library (block_FF) {{
  cell ("block") {{
    pin("a") {{
      direction : input;
{check_arc("hold", "10.00000", "12.00000")}{check_arc("setup", "-5.00000", "-4.00000")}    }}
    pin("b") {{
      direction : input;
{check_arc("hold", "20.00000", "21.00000")}{check_arc("setup", "15.00000", "16.00000")}    }}
    pin("q") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {{
          values("40.00000");
        }}
      }}
    }}
  }}
}}
"""

# Hold: arc + slack = -8 for every arc; setup: arc + slack = 970
GOOD = [("a", "rise", "hold", -18.0, -21.0), ("a", "fall", "hold", -20.0, -22.5),
        ("a", "rise", "setup", 975.0, 972.0), ("a", "fall", "setup", 974.0, 970.0),
        ("b", "rise", "hold", -28.0, -30.0), ("b", "fall", "hold", -29.0, -29.5),
        ("b", "rise", "setup", 955.0, 953.0), ("b", "fall", "setup", 954.0, 950.0)]


def run(tmp_path, rows, lib=LIB):
    (tmp_path / "view.lib").write_text(lib)
    (tmp_path / "slacks.tsv").write_text("".join("\t".join(map(str, row)) + "\n" for row in rows))
    return subprocess.run([sys.executable, str(SCRIPT), "--lib", str(tmp_path / "view.lib"),
                           "--slacks", str(tmp_path / "slacks.tsv"), "--out", str(tmp_path / "out.lib")],
                          capture_output=True, text=True)


def test_adds_each_arcs_derate(tmp_path):
    result = run(tmp_path, GOOD)
    assert result.returncode == 0, result.stderr
    out = (tmp_path / "out.lib").read_text()
    for value in ("13.00000", "14.50000", "-2.00000", "0.00000", "22.00000", "21.50000", "17.00000", "20.00000"):
        assert f'values("{value}")' in out
    assert 'values("40.00000")' in out
    assert "hold arcs 4, derates added 0.50 to 3.00 ps" in result.stdout
    assert "setup arcs 4, derates added 2.00 to 4.00 ps" in result.stdout


def test_fails_on_an_arc_that_does_not_follow_its_slack(tmp_path):
    rows = list(GOOD)
    rows[4] = ("b", "rise", "hold", -27.0, -30.0)
    result = run(tmp_path, rows)
    assert result.returncode != 0
    assert "hold arcs to clk do not follow their worst slacks" in result.stderr
    assert not (tmp_path / "out.lib").exists()


def test_fails_on_an_arc_without_a_slack(tmp_path):
    result = run(tmp_path, GOOD[:-1])
    assert result.returncode != 0
    assert "1 arcs without a slack, first b fall setup" in result.stderr


def test_fails_on_a_slack_without_an_arc(tmp_path):
    result = run(tmp_path, GOOD + [("c", "rise", "hold", -8.0, -9.0)])
    assert result.returncode != 0
    assert "1 slacks without an arc, first c rise hold" in result.stderr


def test_fails_when_the_derates_make_a_slack_better(tmp_path):
    rows = list(GOOD)
    rows[0] = ("a", "rise", "hold", -18.0, -17.0)
    result = run(tmp_path, rows)
    assert result.returncode != 0
    assert "the derates made a rise hold better" in result.stderr


def test_fails_when_no_derate_was_set(tmp_path):
    rows = [row[:3] + (row[3], row[3]) for row in GOOD]
    result = run(tmp_path, rows)
    assert result.returncode != 0
    assert "the derates changed no hold slack" in result.stderr


def test_fails_on_a_table_where_a_scalar_was_expected(tmp_path):
    lib = LIB.replace('rise_constraint(scalar) {\n          values("10.00000");',
                      'rise_constraint(template_1) {\n          values("10.00000");', 1)
    result = run(tmp_path, GOOD, lib)
    assert result.returncode != 0
    assert "a hold arc of a is not a scalar" in result.stderr


def test_fails_on_an_unparsed_line(tmp_path):
    result = run(tmp_path, GOOD + [("a", "rise", "hold", "x", "1")])
    assert result.returncode != 0
    assert "unparsed" in result.stderr


# A second clock with its own uncertainty and period: each clock's arcs follow their
# slacks with a constant of their own
TWO_CLOCKS = LIB.replace('pin("b") {\n      direction : input;\n' + check_arc("hold", "20.00000", "21.00000"),
                         'pin("b") {\n      direction : input;\n' + check_arc("hold", "20.00000", "21.00000", "tck"), 1)
TWO_CLOCKS = TWO_CLOCKS.replace(check_arc("setup", "15.00000", "16.00000"), check_arc("setup", "15.00000", "16.00000", "tck"), 1)
TCK = [("b", "rise", "hold", -30.0, -32.0), ("b", "fall", "hold", -31.0, -31.5),
       ("b", "rise", "setup", 39955.0, 39953.0), ("b", "fall", "setup", 39954.0, 39950.0)]


def test_takes_each_clocks_arcs_apart(tmp_path):
    result = run(tmp_path, GOOD[:4] + TCK, TWO_CLOCKS)
    assert result.returncode == 0, result.stderr
    assert 'values("22.00000")' in (tmp_path / "out.lib").read_text()


def test_fails_on_a_second_clocks_arc_that_does_not_follow_its_slack(tmp_path):
    rows = GOOD[:4] + TCK
    rows[5] = ("b", "fall", "hold", -32.0, -33.0)
    result = run(tmp_path, rows, TWO_CLOCKS)
    assert result.returncode != 0
    assert "hold arcs to tck do not follow their worst slacks" in result.stderr

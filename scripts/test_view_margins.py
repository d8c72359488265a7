# ---------------------------------------------------------------------------
# test_view_margins.py  Tests of view_margins.py on a small view
# ---------------------------------------------------------------------------
"""view_margins.py must add each pin's deltas to its setup and hold
constraints, give each input pin its slew limit, and fail on every input
that it cannot match."""

import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).with_name("view_margins.py")

VIEW = """library (block_slow) {
  time_unit : "1ps";
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    bus("d") {
      bus_type : d;
      direction : input;
      pin("d[0]") {
        direction : input;
        capacitance : 0.6;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("-30.00000");
          }
          fall_constraint(scalar) {
            values("-20.00000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("100.00000");
          }
          fall_constraint(scalar) {
            values("90.00000");
          }
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("50.00000");
        }
      }
    }
  }
}
"""

TABLE = "# pin\tsetup\thold\tlimit\nd[0]\t12.5\t4.0\t300.0\n"


def run(tmp_path, view=VIEW, table=TABLE, supplies="VDD"):
    lib = tmp_path / "raw.lib"
    tsv = tmp_path / "margins.tsv"
    out = tmp_path / "out.lib"
    lib.write_text(view)
    tsv.write_text(table)
    result = subprocess.run([sys.executable, str(SCRIPT), "--supplies", supplies, str(lib), str(tsv), str(out)],
                            capture_output=True, text=True)
    return result, out


def test_patches_constraints_and_limit(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert 'values("-26.000");' in text
    assert 'values("-16.000");' in text
    assert 'values("112.500");' in text
    assert 'values("102.500");' in text
    # The output's arc keeps its value, and only the input pin gets a limit.
    assert 'values("50.00000");' in text
    assert text.count("max_transition : 300.0;") == 1
    assert "1 input pins, 2 setup and 2 hold" in result.stdout


def test_fails_on_pin_missing_from_view(tmp_path):
    result, _ = run(tmp_path, table=TABLE + "e\t1.0\t1.0\t300.0\n")
    assert result.returncode != 0
    assert "not in the view: e" in result.stderr


def test_fails_on_input_missing_from_table(tmp_path):
    result, _ = run(tmp_path, supplies="GND")
    assert result.returncode != 0
    assert "not in the table: VDD" in result.stderr


def test_fails_on_negative_delta(tmp_path):
    result, _ = run(tmp_path, table="d[0]\t-3.0\t4.0\t300.0\n")
    assert result.returncode != 0
    assert "negative derate delta" in result.stderr


def test_fails_on_table_constraint(tmp_path):
    view = VIEW.replace('values("-30.00000");', 'values("-30.0, -28.0");')
    result, _ = run(tmp_path, view=view)
    assert result.returncode != 0
    assert "not a scalar" in result.stderr


@pytest.mark.parametrize("unit", ['"1ns"', '"10ps"'])
def test_fails_on_other_time_unit(tmp_path, unit):
    result, _ = run(tmp_path, view=VIEW.replace('"1ps"', unit))
    assert result.returncode != 0
    assert "time unit" in result.stderr


def test_fails_on_constraint_it_cannot_read(tmp_path):
    view = VIEW.replace('values("100.00000");', 'values("100.0", \\')
    result, _ = run(tmp_path, view=view)
    assert result.returncode != 0
    assert "cannot read the constraint" in result.stderr

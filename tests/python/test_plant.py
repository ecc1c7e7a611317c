"""tools/plant.py: a row must name one copy of its anchor by line, occurrence and enclosing line."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))
import plant  # noqa: E402

SOURCE = """module m;
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else if (fast) begin
      phase <= 1'b0;
    end else begin
      phase <= 1'b0;
    end
  end
endmodule
"""


def row(line, occurrence, context, anchor="phase <= 1'b0;"):
    return {"id": "P9", "file": "m.sv", "line": str(line), "anchor": anchor,
            "occurrence": str(occurrence), "context": context, "operator": "zero-to-one",
            "check": "lint", "status": "drawn", "note": ""}


def write(tmp_path, text=SOURCE):
    (tmp_path / "m.sv").write_text(text)


def test_agreeing_row_is_found(tmp_path):
    write(tmp_path)
    index, problem = plant.locate(row(6, 2, "end else if (fast) begin"), tmp_path)
    assert problem is None and index == 5


def test_line_drift_is_followed(tmp_path):
    filler = "      idle <= 1'b1;\n" * 6
    spaced = SOURCE.replace("    end else if", filler + "    end else if").replace("    end else begin\n", filler + "    end else begin\n")
    write(tmp_path, "// header\n\n" + spaced)
    index, problem = plant.locate(row(12, 2, "end else if (fast) begin"), tmp_path)
    assert problem is None and index == 13


def test_nearest_copy_of_another_statement_fails(tmp_path):
    # the recorded line now sits nearest the third copy
    write(tmp_path)
    index, problem = plant.locate(row(8, 2, "end else if (fast) begin"), tmp_path)
    assert index is None and "disagrees" in problem


def test_deleted_statement_fails(tmp_path):
    # the drawn copy is gone, so the second copy is now another statement
    write(tmp_path, SOURCE.replace("fast) begin\n      phase <= 1'b0;\n", "fast) begin\n      phase <= phase;\n"))
    index, problem = plant.locate(row(6, 2, "end else if (fast) begin"), tmp_path)
    assert index is None and "disagrees" in problem


def test_changed_context_fails(tmp_path):
    write(tmp_path, SOURCE.replace("(fast)", "(slow)"))
    index, problem = plant.locate(row(6, 2, "end else if (fast) begin"), tmp_path)
    assert index is None and "disagrees" in problem


def test_rewritten_anchor_fails(tmp_path):
    write(tmp_path)
    index, problem = plant.locate(row(6, 1, "end else if (fast) begin", anchor="phase <= 1'b1;"), tmp_path)
    assert index is None and "not found" in problem


def test_missing_file_fails(tmp_path):
    index, problem = plant.locate(row(6, 2, "end else if (fast) begin"), tmp_path)
    assert index is None and "gone" in problem


def test_top_level_line_takes_the_line_before():
    lines = ['LOCATE COMP "a" SITE "L5";\n', 'IOBUF PORT "a" IO_TYPE=LVCMOS25;\n']
    assert plant.enclosing(lines, 1) == 'LOCATE COMP "a" SITE "L5";'


def test_committed_table_locates():
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "plant.py"), "show"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


def test_judge():
    drawn, listed, gone = ({"id": "P1", "status": "drawn"}, {"id": "P2", "status": "missed"},
                           {"id": "P3", "status": "deleted"})
    assert plant.judge([(drawn, "caught"), (listed, "missed"), (gone, "deleted")]) == (1, ["P2"], [])
    assert plant.judge([(drawn, "missed")])[2] == ["P1"]
    assert plant.judge([(drawn, "error: check timed out")])[2] == ["P1"]
    assert plant.judge([(listed, "caught")])[2] == ["P2"]
    assert plant.judge([(listed, "error: anchor not found in m.sv")])[2] == ["P2"]

# Stage stamps under a moved build folder

import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

STAMP = Path(__file__).resolve().parents[2] / "flow" / "stamp.py"

MAKEFILE = f"""\
OUT := build/first
STAMP = {sys.executable} {STAMP} $@ "$(strip $(1))"

$(OUT)/stamps/place: FORCE
\t@$(call STAMP,DENSITY=0.6 PARASITICS=$(OUT)/parasitics) place.tcl $(OUT)/netlist.v

$(OUT)/placed.v: $(OUT)/stamps/place
\tcp $(OUT)/netlist.v $@

all: $(OUT)/placed.v

FORCE:
"""


def stamp(cwd, out, *files, settings=None):
    settings = settings if settings is not None else f"DENSITY=0.6 PARASITICS={out}/parasitics"
    command = [sys.executable, str(STAMP), f"{out}/stamps/place", settings, "place.tcl"] + \
        [f"{out}/{name}" for name in files or ["netlist.v"]]
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True)
    print(f"stamp {out}: status {result.returncode}, {(result.stdout + result.stderr).strip()}")
    return result


def make(cwd, out):
    result = subprocess.run(["make", "--no-print-directory", f"OUT={out}", "all"], cwd=cwd,
                            capture_output=True, text=True)
    print(f"make OUT={out}: status {result.returncode}\n{result.stdout}{result.stderr}")
    assert result.returncode == 0
    return result.stdout


def folder(tmp_path, out="build/first"):
    (tmp_path / "place.tcl").write_text("global_placement -density $::env(DENSITY)\n")
    (tmp_path / out).mkdir(parents=True)
    (tmp_path / out / "netlist.v").write_text("module ppmd; endmodule\n")
    (tmp_path / "Makefile").write_text(MAKEFILE)
    return tmp_path / out


def test_moved_folder_keeps_stamp(tmp_path):
    first = folder(tmp_path)
    assert stamp(tmp_path, "build/first").returncode == 0
    text = (first / "stamps" / "place").read_text()
    shutil.move(first, tmp_path / "elsewhere" / "second")
    moved = tmp_path / "elsewhere" / "second" / "stamps" / "place"
    date = moved.stat().st_mtime_ns
    result = stamp(tmp_path, "elsewhere/second")
    assert result.returncode == 0 and "changed" not in result.stdout
    assert moved.read_text() == text and moved.stat().st_mtime_ns == date


def test_changed_content_changes_stamp(tmp_path):
    first = folder(tmp_path)
    stamp(tmp_path, "build/first")
    text = (first / "stamps" / "place").read_text()
    (first / "netlist.v").write_text("module ppmd(input clk); endmodule\n")
    result = stamp(tmp_path, "build/first")
    assert result.returncode == 0 and "changed" in result.stdout
    assert (first / "stamps" / "place").read_text() != text


def test_changed_setting_changes_stamp(tmp_path):
    first = folder(tmp_path)
    stamp(tmp_path, "build/first")
    text = (first / "stamps" / "place").read_text()
    stamp(tmp_path, "build/first", settings="DENSITY=0.7 PARASITICS=build/first/parasitics")
    assert (first / "stamps" / "place").read_text() != text


def test_missing_input_fails(tmp_path):
    first = folder(tmp_path)
    stamp(tmp_path, "build/first")
    text = (first / "stamps" / "place").read_text()
    (first / "netlist.v").unlink()
    result = stamp(tmp_path, "build/first")
    assert result.returncode != 0 and "missing input build/first/netlist.v" in result.stderr
    assert (first / "stamps" / "place").read_text() == text


def test_make_skips_stage_in_moved_folder(tmp_path):
    first = folder(tmp_path)
    assert "cp build/first/netlist.v" in make(tmp_path, "build/first")
    shutil.move(first, tmp_path / "build" / "second")
    assert "cp " not in make(tmp_path, "build/second")
    (tmp_path / "build" / "second" / "netlist.v").write_text("module ppmd(input clk); endmodule\n")
    assert "cp build/second/netlist.v" in make(tmp_path, "build/second")


def test_adopt_rewrites_current_stamp(tmp_path):
    first = folder(tmp_path)
    make(tmp_path, "build/first")

    # Write the stamp as the earlier rule did, over names and contents, and date it before the output
    settings = "DENSITY=0.6 PARASITICS=build/first/parasitics"
    digest = hashlib.sha256(settings.encode())
    for name in sorted(["place.tcl", "build/first/netlist.v"]):
        digest.update(name.encode())
        digest.update((tmp_path / name).read_bytes())
    place = first / "stamps" / "place"
    place.write_text(digest.hexdigest() + "\n")
    date = (first / "placed.v").stat().st_mtime_ns - 1_000_000_000
    subprocess.run(["touch", "-d", f"@{date / 1e9:.3f}", str(place)], check=True)
    date = place.stat().st_mtime_ns

    result = subprocess.run([sys.executable, str(STAMP), "--adopt", "build/first", "all"], cwd=tmp_path,
                            capture_output=True, text=True)
    print(result.stdout + result.stderr)
    assert result.returncode == 0 and "place: adopted" in result.stdout
    assert place.stat().st_mtime_ns == date
    assert "cp " not in make(tmp_path, "build/first")


def test_adopt_refuses_stale_stamp(tmp_path):
    first = folder(tmp_path)
    make(tmp_path, "build/first")
    place = first / "stamps" / "place"
    place.write_text("0" * 64 + "\n")
    result = subprocess.run([sys.executable, str(STAMP), "--adopt", "build/first", "all"], cwd=tmp_path,
                            capture_output=True, text=True)
    print(result.stdout + result.stderr)
    assert result.returncode != 0 and "place: not current" in result.stdout
    assert place.read_text() == "0" * 64 + "\n"

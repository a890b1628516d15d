"""scripts/drc_window_contents.py on a made-up L die of 40 x 30 um (notch from (20, 20) um)
with one 4 x 8 um macro at (2, 2) and a 1 um halo, on a 4 x 3 grid of 10 um windows: the
shares of macro, halo, notch and rest of three windows, and a DEF without the macro fails."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "drc_window_contents.py"

LEF = "VERSION 5.8 ;\nMACRO ram_a\n  CLASS BLOCK ;\n  SIZE 4.000 BY 8.000 ;\nEND ram_a\n"
DEF = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 30000 ) ( 20000 30000 ) ( 20000 20000 ) ( 40000 20000 ) ( 40000 0 ) ;
COMPONENTS 2 ;
    - u_bank_ab_0.u_ram ram_a + FIXED ( 2000 2000 ) N ;
    - u_cell INVx1 + PLACED ( 15000 5000 ) N ;
END COMPONENTS
END DESIGN
"""


def run(tmp_path, def_text, *windows):
    (tmp_path / "a.def").write_text(def_text)
    (tmp_path / "a.lef").write_text(LEF)
    return subprocess.run([sys.executable, str(SCRIPT), tmp_path / "a.def", tmp_path / "a.lef", "1", "4", "3",
                           *windows], capture_output=True, text=True)


def test_shares(tmp_path):
    result = run(tmp_path, DEF, "0:0", "2:2", "1:0")
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    # 0:0 holds the macro (4 x 8 = 32 um2) and the part of its halo (1 to 7 by 1 to 11 um)
    # inside the window, 6 x 9 - 32 = 22 um2, of 100 um2
    assert lines[0] == "0:0 x 0.0-10.0 y 0.0-10.0 um: macro 32% (AB0), halo 22%, notch 0%, rest 46%"
    assert lines[1] == "2:2 x 20.0-30.0 y 20.0-30.0 um: macro 0%, halo 0%, notch 100%, rest 0%"
    assert lines[2] == "1:0 x 10.0-20.0 y 0.0-10.0 um: macro 0%, halo 0%, notch 0%, rest 100%"


def test_def_without_the_macro_fails(tmp_path):
    result = run(tmp_path, DEF.replace("ram_a +", "ram_b +"), "0:0")
    assert result.returncode == 1
    assert "places no ram_a" in result.stderr

"""Stage keys: content decides, the clone's or build folder's location does not."""

import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
STAGE = os.path.join(REPO, "flow", "stage.py")


def make_clone(root, netlist_text):
    os.makedirs(os.path.join(root, "build", "synth", "k"))
    with open(os.path.join(root, "constraints.lpf"), "w") as f:
        f.write("FREQUENCY 75 MHz;\n")
    netlist = os.path.join(root, "build", "synth", "k", "net.json")
    with open(netlist, "w") as f:
        f.write(netlist_text)
    return os.path.realpath(netlist)


def key(root, netlist):
    result = subprocess.run([sys.executable, STAGE, "pnr", "--inputs", "constraints.lpf", netlist,
                             "--", f"NETLIST={netlist} true"],
                            cwd=root, capture_output=True, text=True, check=True)
    return re.search(r"build/pnr/([0-9a-f]{16})", result.stdout).group(1)


def test_two_clones_share_a_key(tmp_path):
    first = make_clone(str(tmp_path / "first"), "{}")
    second = make_clone(str(tmp_path / "second"), "{}")
    assert key(str(tmp_path / "first"), first) == key(str(tmp_path / "second"), second)


def test_changed_content_changes_the_key(tmp_path):
    first = make_clone(str(tmp_path / "first"), "{}")
    second = make_clone(str(tmp_path / "second"), "{ }")
    assert key(str(tmp_path / "first"), first) != key(str(tmp_path / "second"), second)

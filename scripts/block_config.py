# ============================================================================
# block_config.py : name, sources and defines of a block
# ============================================================================

import json
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def design_name(vars_file):
    """DESIGN_NAME as the flow's vars.tcl sets it, or None."""
    path = Path(vars_file)
    if not path.is_file():
        return None
    found = re.search(r'^set env\(DESIGN_NAME\) "([^"]+)"$', path.read_text(), re.M)
    return found[1] if found else None


def vars_file(build):
    """The one ORFS vars.tcl under a build folder, or None."""
    found = sorted(Path(build).glob("orfs/objects/*/*/base/vars.tcl"))
    return found[0] if len(found) == 1 else None


def design_config(name):
    """The design configuration whose top is the named block, or None."""
    for path in [ROOT / "design.json", *sorted((ROOT / "designs").glob("*.json"))]:
        if path.is_file():
            config = json.loads(path.read_text())
            if config.get("top") == name:
                return config
    return None


# The release block needs no define, so its tool commands stay as they were.
def defines(config):
    """Defines of the RTL and of the bench, as -D options."""
    values = dict(config.get("defines", {}))
    values.update(config.get("bench", {}).get("defines", {}))
    return [f"-D{key}={value}" for key, value in values.items()]

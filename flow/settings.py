# ----------------------------------------------------------------------------
# settings.py
# Reader for the flow's Tcl settings files
# ----------------------------------------------------------------------------

import re
from pathlib import Path


def convert(word):
    try:
        return float(word) if re.search(r'[.eE]', word) else int(word)
    except ValueError:
        return word


def read_settings(*paths):
    settings = {}
    pattern = re.compile(r'^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)', re.M)
    for path in paths:
        for name, value in pattern.findall(Path(path).read_text()):
            words = value[1:-1].split() if value.startswith('{') else None
            if words is not None and len(words) > 1:
                settings[name] = [convert(word) for word in words]
            elif words is not None:
                settings[name] = value[1:-1]
            else:
                settings[name] = convert(value)
    return settings

# Flow settings reader

import os
import re
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent
ROOT = FLOW_DIR.parent

_ASSIGN = re.compile(r"^([A-Z][A-Z0-9_]*)\s*[?:]?=\s*(.*)$")
_REFERENCE = re.compile(r"\$\(([A-Z][A-Z0-9_]*)\)")


def read(path=FLOW_DIR / "config.mk"):
    """Settings of config.mk, each overridden by the environment as make exports it."""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = _ASSIGN.match(line.strip())
        if not match:
            continue
        name, value = match.group(1), match.group(2).strip()
        values[name] = os.environ.get(name, value)

    # Expand references such as $(PDK_ROOT)
    def expand(text):
        return _REFERENCE.sub(lambda m: values.get(m.group(1), os.environ.get(m.group(1), "")), text)

    for name in values:
        for _ in range(4):
            values[name] = expand(values[name])
    return Settings(values)


class Settings(dict):
    def number(self, name):
        return float(self[name])

    def integer(self, name):
        return int(self[name])

    def path(self, name):
        path = Path(self[name])
        return path if path.is_absolute() else ROOT / path

    def scan_map(self):
        return dict(pair.split(":") for pair in self["SCAN_MAP"].split())

    def scan_domains(self):
        """Clock name to the list of chain indexes, from entries such as core_clk:0-15."""
        domains = {}
        for entry in self["SCAN_DOMAINS"].split():
            clock, span = entry.split(":")
            first, _, last = span.partition("-")
            domains[clock] = list(range(int(first), int(last or first) + 1))
        return domains

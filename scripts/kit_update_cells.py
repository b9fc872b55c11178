"""Cells that the late kit release bans, by threshold flavour."""

import re

FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

# banned in every flavour
EVERY_FLAVOUR = ["XOR2xp5", "XNOR2xp5", "NAND3xp33", "NOR3xp33"]

# banned in SLVT only; BUFx2 in RVT stays, since it drives the ports
SLVT_ONLY = ["INVxp33", "BUFx2"]


def banned(flavour):
    names = EVERY_FLAVOUR + (SLVT_ONLY if flavour == "SLVT" else [])
    return [f"{name}_ASAP7_75t_{FLAVOURS[flavour]}" for name in names]


BANNED = sorted(cell for flavour in FLAVOURS for cell in banned(flavour))
BANNED_PATTERN = re.compile("^(" + "|".join(BANNED) + ")$")

# Moves the first placed logic cell of a DEF east by one site and writes the DEF to stdout

import re
import sys

NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLACED = re.compile(r"^(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+)( -?\d+ \) .*)$")

site = None
moved = None
with open(sys.argv[1]) as def_file:
    for line in def_file:
        if site is None and line.startswith("ROW "):
            site = int(re.search(r"STEP (\d+) ", line)[1])
        match = PLACED.match(line) if moved is None else None
        if match and not NOT_LOGIC.match(match[3]):
            x = int(match[4])
            line = f"{match[1]}{x + site}{match[5]}\n"
            moved = f"{match[2]} ({match[3]}) from x = {x} to {x + site}"
        sys.stdout.write(line)

if moved is None:
    sys.exit("xor bad case: no placed logic cell found")
print(f"xor bad case: moved {moved}", file=sys.stderr)

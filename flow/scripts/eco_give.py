# ==============================================================================
# eco_give.py : held nets given back around violations between routed nets
# ==============================================================================

# A session whose violations name only nets that it routed would meet the
# next session unchanged, and the router repeats it exactly (run r17: one
# M2 short between two routed nets, the same in every session). The held
# nets with a shape within the route script's search distance of such a
# session's violations are named for the next session instead, as a
# violation report that eco_route.py reads. Clock nets and nets with a
# non-default rule stay held. The script fails when it finds none.

import os
import re
import sys

import odb

env = os.environ
routed = set(open(env["ECO_NETS"]).read().split())
report = open(env["GIVE_REPORT"]).read()
named = [set(re.findall(r"net:(\S+)", row)) for row in re.findall(r"srcs:(.*)", report)]
if not named:
    sys.exit(f"no violation in {env['GIVE_REPORT']}")

# Nets that the sessions so far route: the route stage's and those given
# back by the earlier reports
for path in env.get("ECO_GIVE_FROM", "").split():
    for row in re.findall(r"srcs:(.*)", open(path).read()):
        routed.update(re.findall(r"net:(\S+)", row))

db = odb.dbDatabase.create()
odb.read_db(db, env["IN_DB"])
block = db.getChip().getBlock()

held_named = sorted(name for names in named for name in names
                    if name not in routed and block.findNet(name) is not None)
out = open(env["GIVE_OUT"], "w")
if held_named:
    print(f"the violations name {len(held_named)} held nets, which the next session gives back")
    out.close()
    sys.exit(0)

# A corner spacing pair has no file of shapes near it.
if not env.get("GIVE_NEAR"):
    sys.exit(f"{env['GIVE_REPORT']} names no held net")

given = []
current = None
for row in open(env["GIVE_NEAR"]):
    if row.startswith("net "):
        current = row.split()[1]
    elif row.startswith("  held ") and current is not None and current not in given and current not in routed:
        net = block.findNet(current)
        if net is None:
            sys.exit(f"net {current} of {env['GIVE_NEAR']} is not in the database")
        if net.isSpecial() or net.getSigType() in ("CLOCK", "POWER", "GROUND") or net.getNonDefaultRule():
            continue
        fields = row.split()
        given.append(current)
        out.write(f"violation type: near a violation between routed nets\n\tsrcs: net:{current}\n"
                  f"\tbbox = ({fields[2]}, {fields[3]}) - ({fields[4]}, {fields[5]}) on Layer {fields[1]}\n")
    elif not row.startswith(("  ", "violation ", "inst ", "net ")):
        sys.exit(f"unread line in {env['GIVE_NEAR']}: {row.strip()}")
out.close()
if not given:
    sys.exit("the violations name only routed nets, and no held net lies near them")
print(f"the violations name only routed nets; {len(given)} held nets near them: {' '.join(given)}")

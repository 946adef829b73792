#!/bin/bash
# ==============================================================================
# eco_neighbour.sh : the ECO's neighbour sessions, each ended by the corner check
# ==============================================================================

# Usage: eco_neighbour.sh OUT_DB SESSIONS ITERATIONS
# Each session (eco_route.py, ECO_STAGE=neighbour) starts from the route
# stage's database with the routed nets and every held net that a report so
# far names as regular wires. A session whose router ends with violations
# names their nets for the next one. One that ends with none is checked by
# the corner stage (eco_corner.py): a corner spacing pair that no line end
# extension can end names its nets for the next session in the same way
# (run r14: two routed nets on one track, end to end, each facing a held
# net across the track, where neither end can be extended past the other).
# A route stage without violations is taken as the first session's result.
# The environment gives the stage's files as eco.mk sets them.
set -u
out=$1
sessions=$2
iterations=$3
reports=$ECO_REPORTS
rm -f "$reports"/drc_neighbour*.rpt "$reports"/corner_neighbour*.rpt "$reports"/give_neighbour*.rpt "$out.tmp"

check_corners() {
  START_DB=$ECO_START IN_DB=$out.tmp OUT_DB=$out.corner ECO_REPORT=$ECO_REPORT \
    ECO_CORNER_LIST=$reports/corner_neighbour$1.txt ECO_CORNER_NAMES=$reports/corner_neighbour$1.rpt \
    openroad -python -exit -no_splash "$SCRIPTS"/eco_corner.py > "$ECO_LOGS"/corner_neighbour$1.log 2>&1
  status=$?
  rm -f "$out.corner"
  return $status
}

# A session's report that names no held net would repeat the session: the
# held nets near its violations are named instead (eco_give.py), and the
# stage fails where there are none.
give_more() {
  GIVE_REPORT=$1 GIVE_NEAR=${2:-} GIVE_OUT=$reports/give_neighbour$session.rpt ECO_GIVE_FROM="$give" \
    openroad -python -exit -no_splash "$SCRIPTS"/eco_give.py > "$ECO_LOGS"/give$session.log 2>&1 || exit 1
  give="$give $1"
  [ -s "$reports"/give_neighbour$session.rpt ] && give="$give $reports/give_neighbour$session.rpt"
  return 0
}

give=""
if grep -q "srcs:" "$reports"/drc_route.rpt 2>/dev/null; then
  give=$reports/drc_route.rpt
else
  grep -q "detailed route: 0 violations" "$ECO_REPORT" || { echo "the route stage's report is unread"; exit 1; }
  cp "$IN_DB" "$out.tmp"
  check_corners 0 && { mv "$out.tmp" "$out"; exit 0; }
  grep -q "srcs:" "$reports"/corner_neighbour0.rpt || exit 1
  give=$reports/corner_neighbour0.rpt
  rm -f "$out.tmp"
fi
for session in $(seq 1 "$sessions"); do
  if ECO_STAGE=neighbour ECO_SESSION=$session ECO_GIVE_FROM="$give" ECO_ITER=$iterations \
      OUT_DB=$out.tmp openroad -python -exit -no_splash -threads "$NUM_CORES" "$SCRIPTS"/eco_route.py \
      > "$ECO_LOGS"/neighbour$session.log 2>&1; then
    check_corners "$session" && { mv "$out.tmp" "$out"; exit 0; }
    grep -q "srcs:" "$reports"/corner_neighbour$session.rpt || exit 1
    rm -f "$out.tmp"
    give_more "$reports"/corner_neighbour$session.rpt
  else
    grep -q "srcs:" "$reports"/drc_neighbour$session.rpt || exit 1
    give_more "$reports"/drc_neighbour$session.rpt "$reports"/near_violations_neighbour$session.txt
  fi
done
echo "the neighbour stage did not end in $sessions sessions"
exit 1

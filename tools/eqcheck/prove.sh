#!/bin/bash
set -euo pipefail

tools=$(dirname "$(readlink -f "$0")")
top=$FPC_LEVEL

# WORKING FOLDER
# The checker refuses a path through a symbolic link (build/ often is one) and inputs that
# lie in its working folder, so it runs in the resolved folder with its inputs in in/.
work=$(readlink -f "$FPC_LEVEL_BUILD")/eqcheck
rm -rf "$work"
mkdir -p "$work/in" "$work/out"
cd "$work"

# NETLIST
synth_netlist=$(readlink -f "$FPC_LEVEL_BUILD/synth/$top.v")
if [ ! -s "$synth_netlist" ]; then
  echo "$top-eqcheck: FAIL, no synthesized netlist at $synth_netlist"
  exit 1
fi
stage=synthesized
source_file=$synth_netlist

# A layout counts only if its floorplan finished on this very netlist, as the stage hashes
# record, and a later database only if it is newer than the one before it.
# FPC_LAYOUT_DB names the database outright (the release 1.3 ECO's, made from another netlist).
synth_sha=$(sha256sum < "$synth_netlist" | cut -c1-64)
previous=$FPC_RESULTS/2_floorplan.odb
if [ -n "${FPC_LAYOUT_DB:-}" ]; then
  if [ ! -s "$FPC_LAYOUT_DB" ]; then
    echo "$top-eqcheck: FAIL, no database at $FPC_LAYOUT_DB"
    exit 1
  fi
  stage=ECO
  source_file=$FPC_LAYOUT_DB
elif [ -s "$FPC_LEVEL_BUILD/hash/floorplan.sha256" ] && [ -s "$previous" ] &&
    grep -q "^$synth_sha " "$FPC_LEVEL_BUILD/hash/floorplan.inputs"; then
  for candidate in 3_place:placed 4_cts:clock-tree 5_route:routed; do
    database=$FPC_RESULTS/${candidate%%:*}.odb
    if [ -s "$database" ] && [ ! "$previous" -nt "$database" ]; then
      stage=${candidate#*:}
      source_file=$database
      previous=$database
    fi
  done
fi

remove_ports=()
if [ "$stage" = synthesized ]; then
  cp "$synth_netlist" in/netlist.v
else
  FPC_DB=$source_file FPC_NETLIST=$work/in/netlist.v FPC_REMOVE_PORTS='scan_out*' \
    $LAYPNR -exit -no_init -threads "$FPC_THREADS" "$tools/write_netlist.tcl" > out/write_netlist.log 2>&1
  remove_ports=(--remove-port scan_out)
fi
if [ ! -s in/netlist.v ]; then
  echo "$top-eqcheck: FAIL, no netlist written from $source_file (out/write_netlist.log)"
  exit 1
fi

# HINTS from the synthesis stages
if [ ! -d "$FPC_LEVEL_BUILD/synth/stages" ]; then
  echo "$top-eqcheck: FAIL, synthesis wrote no stages in $FPC_LEVEL_BUILD/synth/stages"
  exit 1
fi
cp -r "$FPC_LEVEL_BUILD/synth/stages" in/stages

# REFERENCE
lib_args=()
lib_list=
for lib in $FPC_LIBS; do
  if [ ! -s "$lib" ]; then
    echo "$top-eqcheck: FAIL, missing library $lib"
    exit 1
  fi
  lib_args+=(--lib "$(readlink -f "$lib")")
  lib_list="$lib_list${lib_list:+, }'$(readlink -f "$lib")'"
done
$GATESYN ref --top "$top" "${lib_args[@]}" "${remove_ports[@]}" --threads "$FPC_THREADS" \
  -o in/ref.v --findings out/ref.findings $FPC_SOURCES > out/ref.log 2>&1

# JOB
clock_list=$(printf "'%s', " $FPC_CLOCKS)
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$lib_list|" -e "s|@CLOCKS@|${clock_list%, }|" \
  -e "s|@THREADS@|$FPC_THREADS|" -e "s|@WALL@|$FPC_WALL_S|" "$tools/job.yaml" > job.yaml

# A layout netlist has its scan flops stitched, so the proof holds scan_en at 0.
if [ "$stage" != synthesized ]; then
  sed -i '/^control_rule:/a constants: {scan_en: 0}' job.yaml
fi

# PROOF
# Only exit 0 with an EQUIVALENT verdict passes. A time-out or an open search ends as 2.
status=0
$EQCHECK --config job.yaml > out/eqcheck.txt 2>&1 || status=$?
verdict=$(grep -o 'Verdict: .*' out/eqcheck.txt | tail -1 || true)
echo "$top-eqcheck: $stage netlist from $source_file"
echo "$top-eqcheck: ${verdict:-no verdict} (exit $status, log $work/out/eqcheck.txt)"
if [ "$status" -ne 0 ] || [[ "$verdict" != "Verdict: EQUIVALENT (exit 0)"* ]]; then
  echo "$top-eqcheck: FAIL"
  exit 1
fi
echo "$top-eqcheck: PASS"

#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../../..
resolve="tclsh $root/flow/views_sdc.tcl"
check="tclsh $root/flow/views_check_sdc.tcl"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# constraints that must fail the check, with the line that names the fault
cd "$here"
while read -r name sdc failing; do
  output=$($check "$sdc")
  code=$?
  if [ $code -ne 0 ] && grep -qF "FAIL sdc $failing" <<<"$output"; then
    echo "ok    $name: $(grep -F "FAIL sdc $failing" <<<"$output" | head -1)"
  else
    echo "$output"
    echo "WRONG $name: exit $code, $failing not failed"
    status=1
  fi
done <<'CASES'
env_read env_read.sdc env_read.sdc:2: reads the environment
env_switch env_switch.sdc env_switch.sdc:2: reads the environment
env_array env_array.sdc env_array.sdc:1: reads the environment
sourced_file sources_env.sdc sourced_env.tcl:1: reads the environment
sourced_at_run_time sources_variable.sdc sources_variable.sdc:2: sources a file named at run time
truncated truncated.sdc truncated.sdc:2: ends inside a command
empty empty.sdc empty.sdc: empty
missing_file absent.sdc absent.sdc:
CASES

# constraints that the resolver must refuse
while read -r name sdc failing; do
  output=$($resolve "$sdc" "$work/$name.sdc")
  code=$?
  if [ $code -ne 0 ] && grep -qF "sdc: $failing" <<<"$output"; then
    echo "ok    $name: $(grep -F "sdc: $failing" <<<"$output" | head -1)"
  else
    echo "$output"
    echo "WRONG $name: exit $code, not refused"
    status=1
  fi
done <<'CASES'
unguarded unguarded.sdc cannot evaluate switch
truncated truncated.sdc truncated.sdc: ends inside a command
missing_file absent.sdc couldn't open
CASES

# switches resolved as sign-off reads them
if $resolve switches.sdc "$work/switches.sdc" >/dev/null && cmp -s switches_resolved.sdc "$work/switches.sdc" \
    && $check "$work/switches.sdc" >/dev/null; then
  echo "ok    switches: resolved as expected and passes"
else
  diff switches_resolved.sdc "$work/switches.sdc"
  echo "WRONG switches: not resolved as expected"
  status=1
fi

# the committed constraints, as they are handed off
for sdc in "$root"/constraints/*.sdc; do
  name=$(basename "$sdc")
  if ! $check "$sdc" >/dev/null; then
    echo "      $name reads the environment as committed"
  fi
  if output=$($resolve "$sdc" "$work/$name" && $check "$work/$name"); then
    echo "ok    $name: $(tail -1 <<<"$output")"
  else
    echo "$output"
    echo "WRONG $name: not resolved"
    status=1
  fi
done

exit $status

#!/bin/bash
set -u
here=$(dirname "$0")
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
export ORDER_LIBERTY=$kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export ORDER_LEF="$kit/techlef/sky130_fd_sc_hd__nom.tlef $kit/lef/sky130_fd_sc_hd.lef"
status=0

# label, netlist, constraints, expected result line
check() {
  local output code result
  output=$(ORDER_NETLIST="$here/$2.v" ORDER_SDC="$here/$3" openroad -no_init -no_splash -exit "$here/../../../scripts/reset_order.tcl" 2>&1)
  code=$?
  result=$(grep '^reset order:' <<<"$output")
  local failed=1
  [ "$4" = PASS ] && failed=0
  if [[ "$result" =~ ^"reset order: "$4 ]] && [ $(( code != 0 )) -eq $failed ]; then
    echo "ok    $1: $result"
  else
    echo "WRONG $1 (exit $code): ${result:-no result line}"
    status=1
  fi
}

check good good case.sdc "PASS"
check slow_clear slow_clear case.sdc "FAIL budget .*skew 0.000"
check late_pointer_clock late_pointer_clock case.sdc "FAIL budget .*skew [1-9]"
check no_clear no_clear case.sdc "FAIL no path"
check absent good absent.sdc "FAIL .*absent.sdc"

exit $status

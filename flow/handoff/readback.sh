#!/bin/bash
set -u -o pipefail

view=$HANDOFF/$DESIGN_NAME
logs=$WORK/logs
scratch=$WORK/readback
mkdir -p "$logs" "$scratch"
status=0

# $1 label, then the command; a failed session leaves the end of its log in the record
session() {
  local label=$1
  shift
  if ! "$@" > "$logs/readback.$label.log" 2>&1; then
    echo "session $label: FAIL"
    grep -i "error" "$logs/readback.$label.log" | tail -5
    return 1
  fi
  if ! "$LOG_CHECK" "$logs/readback.$label.log" 2>&1 | head -5; then
    echo "session $label: FAIL, a constraint or query matches nothing"
    return 1
  fi
  grep -h "^lef: \|^netlist: \|^supply netlist: \|^port slacks: " "$logs/readback.$label.log"
}

{
  echo "$DESIGN_NAME read-back at commit $(git rev-parse HEAD)"
  echo

  echo "abstract, against the routed DEF"
  python3 flow/handoff/check_lef.py "$view.lef" --def "$FINAL_DEF" --tech "$TECH_LEF" || status=1
  echo

  echo "layout, in KLayout"
  $KLAYOUT -zz -r flow/handoff/check_gds.py -rd gds="$view.gds" -rd top="$DESIGN_NAME" -rd die="$DIE_AREA" \
    -rd map="$LAYER_MAP" -rd chip_layer=TopMetal2 || status=1
  echo

  echo "constraints"
  python3 flow/handoff/check_sdc.py "$view".*.sdc || status=1
  echo

  echo "netlist with supply pins"
  session supply env CORNER=slow SUPPLY_NETLIST="$view.pg.v" $PNR flow/handoff/readback_supply.tcl || status=1
  echo

  python3 flow/handoff/wrapper.py --cell "$DESIGN_NAME" --top "${DESIGN_NAME}_top" "$view.func.slow.lib" "$scratch/wrapper.v" || status=1
  for mode in $MODES; do
    for corner in $CORNERS; do
      spef=$view.$corner.spef
      echo "$mode at $corner: netlist, $(basename "$spef") and $(basename "$view.$mode.$corner.sdc") against the routed database"
      if session "netlist.$mode.$corner" env MODE="$mode" CORNER="$corner" NETLIST="$view.v" SPEF="$spef" \
          SDC="$view.$mode.$corner.sdc" FIGURES="$scratch/netlist.$mode.$corner.txt" $PNR flow/handoff/readback_netlist.tcl; then
        python3 flow/handoff/compare.py figures "$WORK/flow.$mode.$corner.txt" "$scratch/netlist.$mode.$corner.txt" || status=1
      else
        status=1
      fi

      # port timing with every port delay at 0, black box against netlist
      ports_sdc=$scratch/ports.$mode.$corner.sdc
      python3 flow/handoff/sdc_filter.py --drop set_driving_cell --zero-port-delays "$view.$mode.$corner.sdc" "$ports_sdc" || status=1
      echo "$mode at $corner: black box from $(basename "$view.lef") and $(basename "$view.$mode.$corner.lib"), against the netlist"
      if session "ports.$mode.$corner" env MODE="$mode" CORNER="$corner" NETLIST="$view.v" SPEF="$spef" SDC="$ports_sdc" \
          PORTS_OUTPUT="$scratch/ports.netlist.$mode.$corner.txt" $PNR flow/handoff/readback_netlist.tcl &&
        session "blackbox.$mode.$corner" env MODE="$mode" CORNER="$corner" BLOCK_LEF="$view.lef" BLOCK_LIB="$view.$mode.$corner.lib" \
          WRAPPER="$scratch/wrapper.v" WRAPPER_TOP="${DESIGN_NAME}_top" SDC="$ports_sdc" \
          PORTS_OUTPUT="$scratch/ports.blackbox.$mode.$corner.txt" $PNR flow/handoff/readback_blackbox.tcl; then
        python3 flow/handoff/compare.py ports "$scratch/ports.netlist.$mode.$corner.txt" "$scratch/ports.blackbox.$mode.$corner.txt" \
          --sdc "$ports_sdc" --label "$mode $corner" || status=1
      else
        status=1
      fi
      echo
    done
  done

  echo "timing models by mode"
  for corner in $CORNERS; do
    python3 flow/handoff/compare.py modes "$view.func.$corner.lib" "$view.scan_shift.$corner.lib" --label "func and scan_shift at $corner" || status=1
  done
  echo

  [ $status -eq 0 ] && echo "read-back: PASS" || echo "read-back: FAIL"
} > "$HANDOFF/READBACK" 2>&1

cat "$HANDOFF/READBACK"
exit $status

# Endpoint slacks of a layout as the layout steps time it, for each mode and corner

set corners {slow fast}
set modes [list func $::env(SDC) shift $::env(SHIFT_SDC) bist $::env(BIST_SDC)]
source [file join $::env(FLOW_DIR) common.tcl]
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_mode_constraints
source $kit/setRC.tcl

# Extraction as the repair steps take it, with the slow corner's capacitance at both corners
set out $::env(OUT_DIR)
file mkdir $out
set extraction_rules [corner_rules 1.12 slow]
extract_for_reports

# The worst paths of every group, one per endpoint
foreach {mode sdc} $modes {
  foreach corner $corners {
    foreach delay {max min} {
      report_checks -scenes ${mode}_$corner -path_delay $delay -group_path_count 20000 \
        -endpoint_path_count 1 -format end -digits 4 > $out/${mode}_${corner}_$delay.rpt
    }
  }
}

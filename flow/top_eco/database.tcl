# ============================================================================
# database.tcl: base top's layout on the bank revision's abstract
# ============================================================================

# ------------------------------------------------------------------- views ---
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  if {[file tail $lef] eq "batzen_bank.lef"} {
    set lef $::env(TOP_ECO_BANK_LEF)
  }
  read_lef $lef
}

# ------------------------------------------------------------------ layout ---
read_def $::env(TOP_ECO_BASE_DEF)

# DEF holds no core area, and read_def takes the rows' extent instead,
# which starts above the partitions (y = 83.97 um against 1.08 um).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(CORE_AREA) x_min y_min x_max y_max
$block setCoreArea [odb::new_Rect \
  [expr {round($x_min * $dbu)}] [expr {round($y_min * $dbu)}] \
  [expr {round($x_max * $dbu)}] [expr {round($y_max * $dbu)}]]

write_db $::env(TOP_ECO_ODB)

# ============================================================================
# pdn.tcl: top-level power grid
# ============================================================================

# ------------------------------------------------------------ connections ---
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------- core grid ---
# The M7 straps are the top's supply pins, where the chip grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps, one set for each partition
# A partition draws its whole current at the middle of its M6 supply pins in
# the drop analysis, so each set puts its VSS/VDD pair over that middle and
# steps out from it. The frontend's middle falls over the channel between the
# middle banks, where its pair stands alone.
set strap_pitch 10.8
set strap_width 0.544
set strap_space 0.096
set pair_middle [expr {($strap_width + $strap_space) / 2.0}]

set block     [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {batzen_bank batzen_frontend}} {
    continue
  }
  set box    [$inst getBBox]
  set middle [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
  set steps  0
  if {$master eq "batzen_bank"} {
    set steps [expr {int([ord::dbu_to_microns [$box getDX]] / 2.0 / $strap_pitch)}]
  }
  set first [expr {$middle - $pair_middle - $steps * $strap_pitch}]
  add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_space \
    -pitch $strap_pitch -offset [expr {$first - $core_left}] \
    -number_of_straps [expr {2 * $steps + 1}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at pdngen's default pitch break the deck's spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ------------------------------------------------------------ partitions ---
# Each partition's supply pins are its own M6 straps, joined by the M7
# straps that pass over it.
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells {batzen_bank batzen_frontend} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

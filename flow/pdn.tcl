add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# pitches are per rail, for 21 mV (3% of 0.7 V) at 2.1 A/mm2 fed from bumps
# 50 um apart. A strap of r ohm/um at pitch s, fed every L um, drops
# J*s*r*L^2/8: M5 (0.12, 5.4 um, fed every 12.5) 0.9 mV, M6 (0.544,
# 12.5 um, fed every 25) 1.5 mV, M7 (0.544, 25 um, fed every 12.5) 0.8 mV.
# The M8 and M9 mesh at 12.5 um is a sheet of about 2.7 ohm/sq, which
# spreads 5.4 mA a bump from a 16 um pad with about 2 mV. The 12.5 um pitch
# also puts a strap of each rail under every 16 um pad wherever it lands.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 5.706 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 11.956 -pitch 25.0 -offset 6.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.0 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.0 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default arrays on V6 and V8 break the via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros: M5 straps across their horizontal M4 supply pins
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    lappend macro_masters [$master getName]
  }
}
set macro_masters [lsort -unique $macro_masters]

# the register file is narrower than the M7 pitch, so only one rail's M7 strap crossed it and the other
# rail reached it through the cell rails alone (5.9% drop in the r08 and r09 sign-off); it gets M7 straps
# of both rails of its own, down to its M5 straps and up to the M8 mesh; M6 straps every 3 um keep the
# thin M5 straps short, which otherwise left 3.9% at its pins with bump feed points (r12)
set regfile_masters [lsearch -all -inline $macro_masters fakeregfile*]
set macro_masters [lsearch -all -inline -not $macro_masters fakeregfile*]
if { [llength $regfile_masters] > 0 } {
  define_pdn_grid -macro -cells $regfile_masters -name regfile -voltage_domains CORE \
    -halo {2 2 2 2} -grid_over_boundary
  add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.6 -pitch 1.44 -offset 0.6
  add_pdn_stripe -grid regfile -layer M6 -width 0.544 -spacing 0.956 -pitch 3.0 -offset 0.5
  add_pdn_stripe -grid regfile -layer M7 -width 0.544 -spacing 1.456 -pitch 4.0 -offset 0.5
  add_pdn_connect -grid regfile -layers {M4 M5}
  add_pdn_connect -grid regfile -layers {M5 M6}
  add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid regfile -layers {M7 M8}
}

if { [llength $macro_masters] > 0 } {
  define_pdn_grid -macro -cells $macro_masters -name macros -voltage_domains CORE \
    -halo {2 2 2 2} -grid_over_boundary
  add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 1.44 -offset 0.6
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
}

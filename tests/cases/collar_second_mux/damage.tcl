# BARV_CASE_FROM=routed.odb BARV_CASE_ODB=out.odb openroad -exit -no_init tests/cases/collar_second_mux/damage.tcl
# A copy of a routed database with a second BIST mux in front of one address pin of host 0's page
# table, built like the collar's own from the select and address registers of its controller.
read_db $::env(BARV_CASE_FROM)
set block [ord::get_db_block]

# The database escapes the brackets of flattened names, so they are matched without the escapes.
proc register_output {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  puts stderr "no register matches $pattern"
  exit 1
}

# the pin and the controller of its region
set page_table ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32" && [regexp {host\D*0\D} [$inst getName]]} {
    set page_table $inst
  }
}
if {$page_table eq ""} {
  puts stderr "no page table of host 0"
  exit 1
}
set pin [$page_table findITerm {addr_in[0]}]
set address [$pin getNet]
set select_inverted [register_output *u_mbist0.bus_select*]
set bist_address_inverted [register_output {*u_mbist0.bus_address\[0\]*}]

# second mux
# Both registers drive QN, so the NOR gives select and address, and the AO21 passes the functional
# bit only while the select is low.
set master_nor [[ord::get_db] findMaster NOR2x1_ASAP7_75t_L]
set master_mux [[ord::get_db] findMaster AO21x1_ASAP7_75t_L]
set select_and_address [odb::dbNet_create $block collar_second_select]
set muxed [odb::dbNet_create $block collar_second_mux]
set nor [odb::dbInst_create $block $master_nor collar_second_select]
set mux [odb::dbInst_create $block $master_mux collar_second_mux]
[$nor findITerm A] connect $bist_address_inverted
[$nor findITerm B] connect $select_inverted
[$nor findITerm Y] connect $select_and_address
[$mux findITerm A1] connect $address
[$mux findITerm A2] connect $select_inverted
[$mux findITerm B] connect $select_and_address
[$mux findITerm Y] connect $muxed
$pin disconnect
$pin connect $muxed

set box [$page_table getBBox]
foreach inst [list $nor $mux] {
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
}

write_db $::env(BARV_CASE_ODB)
puts "added collar_second_mux in front of [$page_table getName]/addr_in\[0\]"

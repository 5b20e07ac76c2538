source flow/settings.tcl

set stem $::env(BARV_VIEW_STEM)
read_db $stem.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Signals and the lower grid fill M1 to M7, so each of those layers is covered whole, and so are
# the implant layers that the cells carry as obstructions.
set covered {M1 M2 M3 M4 M5 M6 M7}
foreach vt $vt_flavors {
  lappend covered ${vt}N ${vt}P
}
set die [$block getDieArea]
foreach layer $covered {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

# The M9 straps are the supply pins. Their wires and the M8 to M9 vias are dropped from this
# session, because the writer would otherwise lay an obstruction over the pins. The database
# is not written again.
set top_layer [$tech findLayer M9]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {$layer eq $top_layer} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

# Every shape left above M7 is an M8 strap. The writer bloats each shape by ten tracks, merges
# and shrinks back, so the straps keep their drawn outline and a VDD and VSS pair 1.6 um apart
# becomes one obstruction.
write_abstract_lef -bloat_factor 10 $stem.lef

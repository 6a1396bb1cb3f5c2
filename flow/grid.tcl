set stage_input $::env(BUILD_DIR)/2_2_scan_swap.odb
source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]

# supplies; the macro's periphery and array supplies both join VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and TopMetal1 stripes, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_stripe_width -pitch $top_stripe_pitch -offset $top_stripe_offset
# One cut a layer where a stripe crosses a rail: a stack as wide as the stripe took 2 of 5 Metal2 and 4 of 12
# Metal4 tracks in each gcell column under a stripe, and beside the macro column those are the read data's tracks.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 1

# Metal5 stripes across each macro's Metal4 supply pins, joined by the TopMetal1 stripes that cross the column.
# Metal5 runs parallel to the rails, so pdngen cannot take it into the core grid (PDN-0179), and the channels keep
# Metal5 for signals. A small grid halo lets the rails next to a macro keep their vias.
foreach orientation {R0 MX} {
    define_pdn_grid -name macros_$orientation -macro -cells $macro_masters -orient $orientation -grid_over_boundary \
        -halo $macro_grid_halo
    foreach {net height} $macro_stripes_upright {
        if {$orientation eq "MX"} {
            set height [expr {$macro_height - $height}]
        }
        add_pdn_stripe -grid macros_$orientation -layer Metal5 -width $macro_stripe_width -pitch $macro_height \
            -offset [expr {$height - $macro_stripe_width / 2}] -nets $net
    }
    add_pdn_connect -grid macros_$orientation -layers {Metal4 Metal5}
    add_pdn_connect -grid macros_$orientation -layers {Metal5 TopMetal1}
}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# every Metal4 shape of every macro supply pin has a via up to Metal5
set metal4 [[ord::get_db_tech] findLayer Metal4]
set unreached {}
set reached 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set vias {}
        foreach swire [[$iterm getNet] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] && [[$box getBox] overlaps [[$inst getBBox] getBox]]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {[$via getBottomLayer] eq $metal4} {
                        lappend vias [$box getBox]
                    }
                }
            }
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $metal4} {
                    continue
                }
                set pin [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                $transform apply $pin
                set joined 0
                foreach via $vias {
                    if {[$pin overlaps $via]} {
                        set joined 1
                        break
                    }
                }
                if {$joined} {
                    incr reached
                } else {
                    lappend unreached "[$inst getName]/[[$iterm getMTerm] getName] at [expr {[$pin xMin] / 1000.0}] [expr {[$pin yMin] / 1000.0}]"
                }
            }
        }
    }
}
if {[llength $unreached]} {
    error "macro supply shapes without a via: [llength $unreached], such as [lrange $unreached 0 4]"
}
puts "macro supply shapes reached: $reached"

source $::env(FLOW_DIR)/checks.tcl
check_supplies $block

write_db $build/2_3_grid.odb

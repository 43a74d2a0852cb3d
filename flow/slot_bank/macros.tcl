# Slot bank macros

# The payload SRAMs stand in two rows of four from the west edge, one flush
# with the south edge and one below a band of rows along the north edge. In
# each row they face each other in pairs across a channel of logic, with
# backs a site apart between pairs, so a channel serves two SRAMs and is
# only one macro deep. The north band holds the mesh input registers, so the north
# row's channels take write data from above and give read data below.
# SRAMs 0 to 3 (beat 0) take the south row and 4 to 7 (beat 1) the north
# row, in the order of their instance names.
set payload [instances_of $payload_master]
set address [instances_of $address_master]
if {[llength $payload] != 8 || [llength $address] != 1} {
    error "macros: expected 8 $payload_master and 1 $address_master, found [llength $payload] and [llength $address]"
}

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [master_size [lindex $payload 0]] payload_width payload_height

# Backs of a pair stand one site apart. Rounded to whole sites they were
# 10 nm apart, under the spacing of their M1 to M3 obstructions.
set pair_pitch [expr {ceil(($payload_width + $site_width) / $site_width - 1e-9) * $site_width}]
set channel [expr {ceil(max($channel_width, $min_tap_rows + 2 * $macro_halo) / $site_width) * $site_width}]
set north_band [expr {ceil(($min_tap_rows + $macro_halo) / $row_height) * $row_height}]
set north_y [expr {$core_y1 - $north_band - $payload_height}]

# A channel whose rows end more than half a strap pitch past the last M5
# pair feeds those row ends from one side only. The bank's VSS drop peaked
# at such an end, 4.6 um past its pair, so the SRAM east of the channel
# moves east until the rows cross the next pair.
proc past_strap_pair {x} {
    lassign [core_box] core_x0
    set first [expr {$core_x0 + $::strap_offset}]
    set pair [expr {2 * $::strap_width + $::strap_spacing}]
    set row_end [expr {$x - $::macro_halo}]
    set last_end [expr {$first + floor(($row_end - $first - $pair) / $::strap_pitch) * $::strap_pitch + $pair}]
    if {$row_end - $last_end <= $::strap_pitch / 2} {
        return $x
    }
    set row_end [expr {$last_end + $::strap_pitch + 4 * $::site_width}]
    expr {$core_x0 + ceil(($row_end + $::macro_halo - $core_x0) / $::site_width - 1e-9) * $::site_width}
}

foreach {row y} [list 0 $core_y0 1 $north_y] {
    set x $core_x0
    for {set pair 0} {$pair < 2} {incr pair} {
        set first [expr {4 * $row + 2 * $pair}]
        place_block [lindex $payload $first] $x $y MY
        set x [past_strap_pair [expr {$x + $pair_pitch + $channel}]]
        place_block [lindex $payload [expr {$first + 1}]] $x $y R0
        set x [expr {$x + $pair_pitch}]
    }
    set row_end($row) $x
}

# The address SRAM closes the south row, back to back with the last payload
# SRAM and facing east, toward the engine bus that its read data feeds.
set address [lindex $address 0]
place_block $address $row_end(0) $core_y0 MY
set address_end [expr {[[$address getBBox] xMax] / 1000.0}]

set min_rows [expr {$min_tap_rows + $macro_halo}]
if {$core_x1 - $address_end < $min_rows} {
    error "macros: [format %.2f [expr {$core_x1 - $address_end}]] um of rows east of the south row, under $min_rows um"
}
if {$north_y - $core_y0 - $payload_height < $channel} {
    error "macros: the rows between the payload rows are under $channel um"
}
puts [format "macros: channels %.3f um, south row to x = %.3f, north row to x = %.3f" \
    $channel $address_end $row_end(1)]

# M5 over the payload SRAMs' pin edges
# The M4 obstruction of a payload SRAM starts 100 nm in from its pin edge,
# and its supply bars 48 nm in, so the router dropped vias from M5 into
# that gap and ran their M4 into the bars' ends (spacing markers and a
# short to VSS). M5 is blocked from just outside the edge to the
# obstruction, so every pin is reached on M4 from the channel.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst $payload {
    set master [$inst getMaster]
    foreach obstruction [$master getObstructions] {
        if {[[$obstruction getTechLayer] getName] eq "M4"} {
            set inset [$obstruction xMin]
        }
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] - $inset}]
        set x1 [expr {[$box xMax] + 48}]
    } else {
        set x0 [expr {[$box xMin] - 48}]
        set x1 [expr {[$box xMin] + $inset}]
    }
    odb::dbObstruction_create $block $m5 $x0 [expr {[$box yMin] - 100}] $x1 [expr {[$box yMax] + 100}]
}

insert_taps $macro_halo $macro_halo

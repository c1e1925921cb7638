# SLVT share of the tile, the top level's own cells and the whole block,
# on the databases named by SLVT_TILE_DB and SLVT_TOP_DB. The block counts
# the top level's cells and every placed tile's. Taps, fillers and decaps
# carry no logic and are not counted.
set limit 25.0
set physical_only {TAPCELL* FILLER* DECAP*}

proc stop {message} {
    puts "SLVT FAIL $message"
    exit 1
}

proc count_cells {path} {
    global physical_only
    if {![file isfile $path]} { stop "missing $path" }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} error]} { stop "cannot read $path: $error" }
    set chip [$db getChip]
    if {$chip eq "NULL"} { stop "no design in $path" }
    set block [$chip getBlock]
    set cells 0
    set slvt 0
    set tiles 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {$name eq "hb_tile"} {
            incr tiles
            continue
        }
        if {[$master isBlock]} continue
        set skip 0
        foreach pattern $physical_only {
            if {[string match $pattern $name]} { set skip 1 }
        }
        if {$skip} continue
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    }
    if {$cells == 0} { stop "no cells in $path" }
    return [list [$block getName] $cells $slvt $tiles]
}

proc share {slvt cells} {
    return [expr {100.0 * $slvt / $cells}]
}

# COUNTS
lassign [count_cells $::env(SLVT_TILE_DB)] tile_name tile_cells tile_slvt -
lassign [count_cells $::env(SLVT_TOP_DB)] top_name top_cells top_slvt tiles
if {$tile_name ne "hb_tile"} { stop "$::env(SLVT_TILE_DB) holds $tile_name, not hb_tile" }
if {$top_name ne "hb_dce"} { stop "$::env(SLVT_TOP_DB) holds $top_name, not hb_dce" }
if {$tiles != 8} { stop "$::env(SLVT_TOP_DB) places $tiles tiles, not 8" }
set block_cells [expr {$top_cells + $tiles * $tile_cells}]
set block_slvt [expr {$top_slvt + $tiles * $tile_slvt}]

# SHARES
set failed 0
foreach {level cells slvt} [list hb_tile $tile_cells $tile_slvt top $top_cells $top_slvt \
                                 block $block_cells $block_slvt] {
    set percent [share $slvt $cells]
    set verdict [expr {$percent > $limit ? "over" : "within"}]
    if {$percent > $limit} { set failed 1 }
    puts [format "SLVT %-7s %7d of %7d cells, %.1f%% (%s %.0f%%)" $level $slvt $cells $percent $verdict $limit]
}
if {$failed} { stop "share over $limit% on $::env(SLVT_TILE_DB) and $::env(SLVT_TOP_DB)" }
puts "SLVT PASS $::env(SLVT_TILE_DB) $::env(SLVT_TOP_DB)"

# Layout picture

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

# Drop the supply wiring from the session's copy, so that the cells and macros show
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}

save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
puts "Wrote $::env(IMAGE_FILE)"

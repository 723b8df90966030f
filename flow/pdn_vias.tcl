# V7 ENCLOSURE
# The generate rule from M7 to M8 gives the cuts no M7 enclosure, so the end cuts of each stack
# break the rule of 11 nm on two opposite sides. The M7 pads are stretched along the strap.
set enclosure [ord::microns_to_dbu 0.011]
foreach via [[ord::get_db_block] getVias] {
    if {![$via hasParams]} {
        continue
    }
    set params [$via getViaParams]
    if {[[$params getBottomLayer] getName] != "M7"} {
        continue
    }
    if {[$params getYBottomEnclosure] < $enclosure} {
        $params setYBottomEnclosure $enclosure
        $via setViaParams $params
    }
}

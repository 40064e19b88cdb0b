# Flop with its VDD pin left open

read_db $::env(DB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
write_db $::env(OUT)

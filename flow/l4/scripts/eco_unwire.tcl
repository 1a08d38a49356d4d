# A copy of an ECO pass's source database in which one net has lost its
# detailed wire, for eco_retry.sh: MIE_UNWIRE_SOURCE (database without .odb),
# MIE_UNWIRE_NET, MIE_UNWIRE_OUT (database without .odb).
read_db $::env(MIE_UNWIRE_SOURCE).odb
set name $::env(MIE_UNWIRE_NET)
set net [[ord::get_db_block] findNet $name]
if {$net eq "NULL"} {
    error "eco_unwire: no net $name in $::env(MIE_UNWIRE_SOURCE).odb"
}
set wire [$net getWire]
if {$wire eq "NULL"} {
    error "eco_unwire: net $name has no wire to take off"
}
odb::dbWire_destroy $wire
puts "eco_unwire: wire of $name ([llength [$net getITerms]] pins) taken off"
write_db $::env(MIE_UNWIRE_OUT).odb

# NET NAMES
# A net named like a cell takes a suffix, since a Verilog reader refuses a wire and a cell of
# one name.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "names: $renamed nets renamed"

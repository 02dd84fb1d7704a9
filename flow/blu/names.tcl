# NET NAMES
# The trunk's nets were once named like the buffers that drive them (run top-11), and a Verilog
# reader refuses a wire and a cell of one name. Such a net takes a suffix.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "names: $renamed nets renamed"

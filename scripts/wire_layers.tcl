# Signal wires above a layer

# Returns the number of routed signal nets and the nets that reach above
# the named layer, with the layer they reach.
proc signal_wires_above {block layer_name} {
    set limit [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel]
    set high {}
    set routed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr routed
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {1} {
            set opcode [$decoder next]
            if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
            set layer NULL
            if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
                set layer [$decoder getLayer]
            } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
                set layer [[$decoder getTechVia] getTopLayer]
            } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
                set layer [[$decoder getVia] getTopLayer]
            }
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                lappend high "[$net getName] on [$layer getName]"
                break
            }
        }
    }
    return [list $routed $high]
}

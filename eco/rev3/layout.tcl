# ----------------------------------------------------------------------------
# layout.tcl  Revision 3 patch of the routed layout
# ----------------------------------------------------------------------------

# Registers go by their RTL names, with whatever suffix synthesis gave them.
proc rtl_register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {($plain eq $name || [string first "$name\$" $plain] == 0) && [string match SDF* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

# New registers are named as synthesis of the revised RTL names them.
proc rtl_name {name} {
    if {[string first "\\\[" [[rtl_register u_apb_regs.apb_prdata\[0\]] getName]] >= 0} {
        return [string map {\[ \\\[ \] \\\]} $name]
    }
    return $name
}

proc gate {name master anchor inputs output} {
    set cell [eco_cell eco_rev3_${name}_cell ${master}_ASAP7_75t_R $anchor]
    foreach {pin net} $inputs {
        eco_connect $cell $pin $net
    }
    eco_connect $cell [lindex $output 0] [eco_net eco_rev3_$name]
    return [eco_pin_net $cell [lindex $output 0]]
}

set flop SDFHx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Registers and ports
# ----------------------------------------------------------------------------

set apb_reset      [rtl_register u_apb_reset_sync.u_sync.second_stage]
set core_copy      [rtl_register u_cmd_handshake.u_core_reset_sync.second_stage]
set ack_seen       [rtl_register u_cmd_handshake.u_ack_sync.second_stage]
set request        [rtl_register u_cmd_handshake.request]
set reply_valid    [rtl_register u_cmd_handshake.reply_valid]
set reply_aborted  [rtl_register u_cmd_handshake.reply_aborted]
set req_valid      [rtl_register u_apb_regs.req_valid]
set waiting        [rtl_register u_apb_regs.waiting]
set pready         [rtl_register u_apb_regs.apb_pready]
set prdata_0       [rtl_register u_apb_regs.apb_prdata\[0\]]

set preset_n       [eco_pin_net $apb_reset QN]
set copy_n         [eco_pin_net $core_copy QN]
set ack_n          [eco_pin_net $ack_seen QN]
set request_n      [eco_pin_net $request QN]
set req_valid_n    [eco_pin_net $req_valid QN]

# ----------------------------------------------------------------------------
# Requests accepted while the core reset copy is high wait for it
# ----------------------------------------------------------------------------

set preset         [gate preset INVx1 $request [list A $preset_n] Y]
set copy           [gate copy INVx1 $request [list A $copy_n] Y]
set request_q      [gate request_q INVx1 $request [list A $request_n] Y]
set req_valid_q    [gate req_valid_q INVx1 $request [list A $req_valid_n] Y]

# release_wait[0] takes an accepted request while the copy is high, and
# each later stage the one before while it stays high.
set wait_0         [eco_flop [rtl_name {u_cmd_handshake.release_wait[0]$_SDFF_PP0_}] $flop $request]
set wait_1         [eco_flop [rtl_name {u_cmd_handshake.release_wait[1]$_SDFF_PP0_}] $flop $request]
set wait_2         [eco_flop [rtl_name {u_cmd_handshake.release_wait[2]$_SDFF_PP0_}] $flop $reply_aborted]
foreach index {0 1 2} register [list $wait_0 $wait_1 $wait_2] {
    eco_connect $register QN [eco_net eco_rev3_wait_${index}_n]
}
set wait_0_n       [eco_pin_net $wait_0 QN]
set wait_1_n       [eco_pin_net $wait_1 QN]
set wait_2_n       [eco_pin_net $wait_2 QN]

eco_connect $wait_0 D [gate wait_0_d AND5x1 $wait_0 \
    [list A $preset_n B $req_valid_q C $request_n D $ack_n E $copy] Y]
eco_connect $wait_1 D [gate wait_1_d NOR3x1 $wait_1 [list A $preset B $wait_0_n C $copy_n] Y]
eco_connect $wait_2 D [gate wait_2_d NOR3x1 $wait_2 [list A $preset B $wait_1_n C $copy_n] Y]

set waiting_n      [gate waiting_n AND3x1 $request [list A $wait_0_n B $wait_1_n C $wait_2_n] Y]
set waiting_q      [gate waiting INVx1 $request [list A $waiting_n] Y]

# While a request waits, the line rises once the copy clears.
set keep_line      [gate keep_line NAND2x1 $request [list A $copy B $request_n] Y]
set line_waiting   [gate line_waiting AND2x2 $request [list A $preset_n B $keep_line] Y]
set line_d         [eco_pin_net $request D]
eco_connect $request D [gate request_d AO22x1 $request \
    [list A1 $waiting_q A2 $line_waiting B1 $waiting_n B2 $line_d] Y]

# The accept no longer aborts. A waiting request is aborted on the third
# edge with the copy still high.
set aborted_d      [eco_pin_net $reply_aborted D]
set aborted_old    [gate aborted_old AND3x1 $reply_aborted [list A $waiting_n B $aborted_d C $request_q] Y]
set aborted_late   [gate aborted_late NOR3x1 $reply_aborted [list A $preset B $wait_2_n C $copy_n] Y]
eco_connect $reply_aborted D [gate reply_aborted_d OR2x2 $reply_aborted [list A $aborted_old B $aborted_late] Y]

set valid_d        [eco_pin_net $reply_valid D]
eco_connect $reply_valid D [gate reply_valid_d AND2x2 $reply_valid [list A $waiting_n B $valid_d] Y]

# ----------------------------------------------------------------------------
# Revision: ID[1:0] reads 2'b11
# ----------------------------------------------------------------------------

# A plain read of ID is a transfer started at address 0 without a write or
# a reset. Revision 2's patch already detects it where it was made by ECO;
# a layout made from revision 2's RTL gets the same detection here.
set id_read        [[ord::get_db_block] findNet eco_rev2_id_read]
if {$id_read eq "NULL"} {
    set settle_1   [rtl_register u_apb_regs.settle\[1\]]
    set psel       [eco_port_net apb_psel]
    set pwrite     [eco_port_net apb_pwrite]
    set groups {}
    foreach group {0 1 2} {
        set pins {}
        foreach pin {A B C D} offset {0 1 2 3} {
            lappend pins $pin [eco_port_net apb_paddr\[[expr {4 * $group + $offset}]\]]
        }
        lappend groups [gate address_$group OR4x1 $prdata_0 $pins Y]
    }
    set address_zero [gate address_zero NOR3x1 $prdata_0 [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2]] Y]
    set read_enable  [gate read_enable NOR2x1 $prdata_0 [list A $pwrite B $preset] Y]
    set settled      [gate settled INVx1 $prdata_0 [list A [eco_pin_net $settle_1 QN]] Y]
    set select       [gate select AND2x2 $prdata_0 [list A $psel B $settled] Y]
    set id_read      [gate id_read AND5x1 $prdata_0 [list A $select B [eco_pin_net $waiting QN] \
        C [eco_pin_net $pready QN] D $address_zero E $read_enable] Y]
}

set data           [eco_pin_net $prdata_0 D]
eco_connect $prdata_0 D [gate id_bit_0 OR2x2 $prdata_0 [list A $data B $id_read] Y]

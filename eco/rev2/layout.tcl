# ----------------------------------------------------------------------------
# layout.tcl  Revision 2 patch of the routed layout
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

set logic R
set flop  SDFHx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Registers and ports
# ----------------------------------------------------------------------------

set apb_reset      [rtl_register u_apb_reset_sync.u_sync.second_stage]
set core_reset     [rtl_register u_core_reset_sync.u_sync.second_stage]
set waiting        [rtl_register u_apb_regs.waiting]
set pready         [rtl_register u_apb_regs.apb_pready]
set prdata_0       [rtl_register u_apb_regs.apb_prdata\[0\]]
set prdata_1       [rtl_register u_apb_regs.apb_prdata\[1\]]
set arm_delayed    [rtl_register u_sequencer.arm_delayed]
set latency_count  [rtl_register u_sequencer.latency_count\[0\]]

set preset_n       [eco_pin_net $apb_reset QN]
set core_reset_n   [eco_pin_net $core_reset QN]
set psel           [eco_port_net apb_psel]
set pwrite         [eco_port_net apb_pwrite]

# ----------------------------------------------------------------------------
# E1: the bus waits two pclk periods after an APB reset
# ----------------------------------------------------------------------------

# settle[0] takes ~preset, settle[1] takes settle[0] unless in reset, and
# the select reaches the slave only once settle[1] is set.
set preset         [eco_net eco_rev2_preset]
set cell           [eco_cell eco_rev2_preset_cell INVx1_ASAP7_75t_$logic $apb_reset]
eco_connect $cell A $preset_n
eco_connect $cell Y $preset

set settle_0       [eco_flop [rtl_name {u_apb_regs.settle[0]$_DFF_P_}] $flop $apb_reset]
set settle_1       [eco_flop [rtl_name {u_apb_regs.settle[1]$_SDFF_PP0_}] $flop $pready]
eco_connect $settle_0 D $preset_n
eco_connect $settle_0 QN [eco_net eco_rev2_settle_0_n]
eco_connect $settle_1 QN [eco_net eco_rev2_settle_1_n]

set cell           [eco_cell eco_rev2_settle_1_d_cell NOR2x1_ASAP7_75t_$logic $pready]
eco_connect $cell A $preset
eco_connect $cell B [eco_pin_net $settle_0 QN]
eco_connect $cell Y [eco_net eco_rev2_settle_1_d]
eco_connect $settle_1 D [eco_pin_net $cell Y]

set settled        [eco_net eco_rev2_settled]
set cell           [eco_cell eco_rev2_settled_cell INVx1_ASAP7_75t_$logic $pready]
eco_connect $cell A [eco_pin_net $settle_1 QN]
eco_connect $cell Y $settled

set select         [eco_net eco_rev2_select]
set gate           [eco_cell eco_rev2_select_cell AND2x2_ASAP7_75t_$logic $pready]
eco_move_loads $psel $select {}
eco_connect $gate A $psel
eco_connect $gate B $settled
eco_connect $gate Y $select

# ----------------------------------------------------------------------------
# Revision: ID[1:0] reads 2'b10
# ----------------------------------------------------------------------------

# A plain read of ID is a transfer started at address 0 without a write or
# a reset. Bit 0 is cleared there and bit 1 set, and other reads pass.
set address_zero   [eco_net eco_rev2_address_zero]
set groups {}
foreach group {0 1 2} {
    set cell [eco_cell eco_rev2_address_${group}_cell OR4x1_ASAP7_75t_$logic $prdata_0]
    foreach pin {A B C D} bit [list [expr {4 * $group}] [expr {4 * $group + 1}] [expr {4 * $group + 2}] [expr {4 * $group + 3}]] {
        eco_connect $cell $pin [eco_port_net apb_paddr\[$bit\]]
    }
    eco_connect $cell Y [eco_net eco_rev2_address_$group]
    lappend groups [eco_pin_net $cell Y]
}
set cell           [eco_cell eco_rev2_address_zero_cell NOR3x1_ASAP7_75t_$logic $prdata_0]
foreach pin {A B C} net $groups {
    eco_connect $cell $pin $net
}
eco_connect $cell Y $address_zero

set read_enable    [eco_net eco_rev2_read_enable]
set cell           [eco_cell eco_rev2_read_enable_cell NOR2x1_ASAP7_75t_$logic $prdata_0]
eco_connect $cell A $pwrite
eco_connect $cell B $preset
eco_connect $cell Y $read_enable

set id_read        [eco_net eco_rev2_id_read]
set cell           [eco_cell eco_rev2_id_read_cell AND5x1_ASAP7_75t_$logic $prdata_0]
eco_connect $cell A $select
eco_connect $cell B [eco_pin_net $waiting QN]
eco_connect $cell C [eco_pin_net $pready QN]
eco_connect $cell D $address_zero
eco_connect $cell E $read_enable
eco_connect $cell Y $id_read

set id_read_n      [eco_net eco_rev2_id_read_n]
set cell           [eco_cell eco_rev2_id_read_n_cell INVx1_ASAP7_75t_$logic $prdata_0]
eco_connect $cell A $id_read
eco_connect $cell Y $id_read_n

set data           [eco_pin_net $prdata_0 D]
set cell           [eco_cell eco_rev2_id_bit_0_cell AND2x2_ASAP7_75t_$logic $prdata_0]
eco_connect $cell A $data
eco_connect $cell B $id_read_n
eco_connect $cell Y [eco_net eco_rev2_id_bit_0]
eco_connect $prdata_0 D [eco_pin_net $cell Y]

set data           [eco_pin_net $prdata_1 D]
set cell           [eco_cell eco_rev2_id_bit_1_cell OR2x2_ASAP7_75t_$logic $prdata_1]
eco_connect $cell A $data
eco_connect $cell B $id_read
eco_connect $cell Y [eco_net eco_rev2_id_bit_1]
eco_connect $prdata_1 D [eco_pin_net $cell Y]

# ----------------------------------------------------------------------------
# E2: the latency count starts at 1
# ----------------------------------------------------------------------------

# Where the count was loaded with 0 as a round's last read is armed, bit 0
# is now set, unless the core is in reset.
set armed          [eco_net eco_rev2_armed]
set cell           [eco_cell eco_rev2_armed_cell INVx1_ASAP7_75t_$logic $latency_count]
eco_connect $cell A [eco_pin_net $arm_delayed QN]
eco_connect $cell Y $armed

set data           [eco_pin_net $latency_count D]
set cell           [eco_cell eco_rev2_count_start_cell AO21x1_ASAP7_75t_$logic $latency_count]
eco_connect $cell A1 $armed
eco_connect $cell A2 $core_reset_n
eco_connect $cell B $data
eco_connect $cell Y [eco_net eco_rev2_count_start]
eco_connect $latency_count D [eco_pin_net $cell Y]

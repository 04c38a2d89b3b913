# STATUS.stalled of release 2.2, from spares of release 2.1
# The spare registers have only an inverted output. Each stores the value of
# its RTL register (D is the next state), so started, held_off and stalled
# arrive inverted, as do the base's own registers.
#   started  = not reset, one edge late, so low up to edge 3 after a reset
#   held_off = in_valid & ~in_ready & started, through an inverter pair
#              that holds the path from the in_valid pin at the fast corner
#   stalled  = ~reset & (held_off | stalled & ~(write & status & data[8]))
#   read bit 8 of STATUS joins the read multiplexer ahead of its last gate
set change_net_prefix stalled_

# islands: the one nearest a port, one by name, or the one of a rank in
# distance from the midpoint of two others
# The in_ready register stands beside the register file, about 190 um from
# the island at the in_valid pin, so in_ready goes there and the held-off
# bit comes back through buffers in the two islands nearest the midpoint.
set change_islands {
    ingress {nearest_port in_valid}
    flag {name reg_file}
    ready_way {midway flag ingress 1}
    held_way {midway flag ingress 2}
}

# existing nets, each found from a port or a register pin, then back through
# the driver of each net to the named input pin of that driver; the last
# word is the master that must drive the net found
# in_ready is taken at the accept gate, not at its register, whose output
# has a single load on the way to the pin and no setup slack to spare.
set change_sources {
    valid_n {port in_valid {} INVx2_ASAP7_75t_SL}
    ready {pin {u_ingress.beat_valid$_SDFF_PP0_} D {C} INVx1_ASAP7_75t_L}
    ingress_reset_n {pin {u_core_reset.rst[0]$_DFF_P_} QN {} SDFHx2_ASAP7_75t_L}
    register_reset {pin {u_reg_port.read_data[8]$_DFFE_PP_} D {B2 A} INVx1_ASAP7_75t_L}
    write {pin {u_reg_file.control_write$_DFF_P_} D {C} INVx1_ASAP7_75t_L}
    status_n {pin {u_reg_port.read_data[4]$_DFFE_PP_} D {A1 A B1} INVx1_ASAP7_75t_L}
    data8_n {pin {u_reg_port.access_wdata[8]$_DFFE_PP_} QN {} SDFHx1_ASAP7_75t_L}
    read8_n {pin {u_reg_port.read_data[8]$_DFFE_PP_} D {A1 A} OA332x1_ASAP7_75t_L}
}

# spares by role: island, master, then each pin with a source or a new net
# Registers also take a clock leaf, a scan enable and a hop of a scan chain,
# which the stage finds. Only one chain below the longest passes the ingress
# island, and held_off takes it, so started may stand in another island on
# the way to a hop of its own.
set change_cells {
    started near:ingress SDFHx1_ASAP7_75t_L {D ingress_reset_n QN started_n}
    ready_out flag BUFx2_ASAP7_75t_L {A ready Y ready_out}
    ready_on ready_way BUFx2_ASAP7_75t_L {A ready_out Y ready_on}
    valid_started ingress NOR2x1_ASAP7_75t_L {A valid_n B started_n Y valid_started}
    valid_started_n ingress INVx1_ASAP7_75t_L {A valid_started Y valid_started_n}
    offered ingress NOR2x1_ASAP7_75t_L {A valid_started_n B ready_on Y offered}
    offered_n ingress INVx1_ASAP7_75t_L {A offered Y offered_n}
    offered_late ingress INVx1_ASAP7_75t_L {A offered_n Y offered_late}
    held_off ingress SDFHx1_ASAP7_75t_L {D offered_late QN held_off_n}
    held_out ingress BUFx2_ASAP7_75t_L {A held_off_n Y held_out}
    held_on held_way BUFx2_ASAP7_75t_L {A held_out Y held_on}
    status_data8 flag NOR2x1_ASAP7_75t_L {A status_n B data8_n Y status_data8}
    kept flag AOI22x1_ASAP7_75t_L {A1 write A2 status_data8 B1 stalled_n B2 stalled_n Y kept}
    kept_n flag INVx1_ASAP7_75t_L {A kept Y kept_n}
    next flag AOI22x1_ASAP7_75t_L {A1 held_on A2 kept_n B1 register_reset B2 register_reset Y next}
    stalled flag SDFHx1_ASAP7_75t_L {D next QN stalled_n}
    read8 flag OAI22x1_ASAP7_75t_L {A1 status_n A2 stalled_n B1 read8_n B2 read8_n Y read8}
}

# pins of existing cells that move to a new net: the cell that drives a net
# found as for the sources, its pin, and the net
set change_rewired {
    {pin {u_reg_port.read_data[8]$_DFFE_PP_} D {}} A1 read8
}

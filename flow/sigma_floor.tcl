# the sigma floor of release 2.3, from spares of release 2.1
# Each bit 8 of a sigma accumulator takes AO32(load, result[8], ~floor_n,
# its own QN inverted, ~load). A floored mode now loads 2^-4 (bit 8 alone),
# so the two data pins of all 16 AO32 move to result[8] | floor_n, one
# NAND2 of the inverted pair result and the inverted floor for each lane and
# group. The buffered pair result then drives nothing.
set change_net_prefix sigma_floor_

# islands beside the accumulator columns of each lane
set change_islands {
    lane0 {name b02_1}
    lane1 {name b07_1}
}

# the inverted pair result and floors, each taken at the net nearest the
# accumulators
set change_sources {
    result0_n {pin {u_update.gen_lane[0].u_lane.accumulator_sigma_a[8]$_DFFE_PP_} D {A2 A} INVx1_ASAP7_75t_L}
    floor0_a_n {pin {u_update.gen_lane[0].u_lane.accumulator_sigma_a[8]$_DFFE_PP_} D {A3} INVx4_ASAP7_75t_L}
    floor0_b_n {pin {u_update.gen_lane[0].u_lane.accumulator_sigma_b[8]$_DFFE_PP_} D {A2} BUFx4_ASAP7_75t_L}
    result1_n {pin {u_update.gen_lane[1].u_lane.u_pair.result[8]$_DFF_P_} QN {} SDFHx1_ASAP7_75t_L}
    floor1_a_n {pin {u_update.gen_lane[1].u_lane.accumulator_sigma_a[8]$_DFFE_PP_} D {A3} BUFx4_ASAP7_75t_L}
    floor1_b_n {pin {u_update.gen_lane[1].u_lane.accumulator_sigma_b[8]$_DFFE_PP_} D {A3} INVx5_ASAP7_75t_L}
}

set change_cells {
    load0_a lane0 NAND2x1_ASAP7_75t_L {A result0_n B floor0_a_n Y load0_a}
    load0_b lane0 NAND2x1_ASAP7_75t_L {A result0_n B floor0_b_n Y load0_b}
    load1_a lane1 NAND2x1_ASAP7_75t_L {A result1_n B floor1_a_n Y load1_a}
    load1_b lane1 NAND2x1_ASAP7_75t_L {A result1_n B floor1_b_n Y load1_b}
}

set change_rewired {}
foreach lane {0 1} {
    foreach group {a b} {
        foreach bit {8 24 40 56} {
            set register "u_update.gen_lane\[$lane\].u_lane.accumulator_sigma_$group\[$bit\]\$_DFFE_PP_"
            foreach pin {A2 A3} {
                lappend change_rewired [list pin $register D {}] $pin load${lane}_$group
            }
        }
    }
}

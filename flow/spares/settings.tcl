# Spare cell settings of release 1.2, shared by the tile and the top

# Names
# Every spare, its tie cells and its tie nets start with the prefix and carry their group's number.
set spare_prefix spare_

# Group
# Kind, cell, count and the tie cell that holds its inputs. Every spare drives at least as strongly
# as an x2 cell, because a spare drives the way back to the fix's loads. The kit's AOI21 and OAI21
# go no higher than x1, so the group takes AO21 and OA21, which make them with an inverter. The
# flip-flop is the design's scan flop in its x2 drive, and every input, clock and scan pins
# included, is held low, so that it is off the chains and off the clock tree.
set spare_kinds {
    inv   INVx2_ASAP7_75t_R   2 low
    buf2  BUFx2_ASAP7_75t_R   1 low
    buf4  BUFx4_ASAP7_75t_R   1 low
    nand2 NAND2x2_ASAP7_75t_R 2 high
    nor2  NOR2x2_ASAP7_75t_R  2 low
    ao21  AO21x2_ASAP7_75t_R  1 low
    oa21  OA21x2_ASAP7_75t_R  1 high
    xor2  XOR2x2_ASAP7_75t_R  1 low
    ao22  AO22x2_ASAP7_75t_R  1 low
    flop  SDFHx2_ASAP7_75t_R  2 low
}
set spare_ties {low TIELOx1_ASAP7_75t_R high TIEHIx1_ASAP7_75t_R}

# A spare farther than this from every tie cell of its level in its group gets a tie cell of its
# own, so that no tie net is long enough for its slew to pass 0.32 ns
set spare_tie_reach 10.0

# Grid
# A standard cell may lie 35 um from a spare of each kind. The grid's squares are at most 26 um
# on a side, and a group sits at the middle of the box around the cells of its square, so no cell
# of the square is farther from that middle than half the square's width and height together.
# The rest of the 35 um is what the group may spread about its middle.
set spare_distance 35.0
set spare_pitch 26.0

# Placement
# Each cell of a group takes the free sites nearest to its middle, searched within this window,
# which doubles up to eight times where it holds too few free sites. The released wires may not
# move, so a site is free only where the cell's own M2 metal (the flip-flop's) clears the M2 wires
# by their end spacing along the track and by a whole track across it, so that no wire end on the
# next track breaks the corner rule, and each signal pin keeps an M2 track on which a via landing
# clears them alike.
set spare_window 12.0
set spare_m2_end_clearance 0.072
set spare_m2_side_clearance 0.036
set spare_m2_via_landing 0.072

# Routing
# The tie nets keep to M4 and below, which leaves the upper tracks to the fixes.
set spare_tie_layers M2-M4
set spare_route_iterations 64

# Third ECO round: hold margin on the second round's own routed result
#
# Sourced by eco.tcl as its edits (ECO_EDITS), after it has read the
# parasitics extracted from the second round's database. The second round
# repairs hold to 10 ps on the first round's extraction, and its own
# detailed routing then moves wires of nets that it never edited. On
# signoff-6's 6_eco2, sign-off read +4.6 ps of hold at FF on
# u_input.in_q[11], which had read +11.8 ps in the second round's view, and
# 81 endpoints had lost more than 1 ps (run eco-8). This round times the
# routed result on its own extraction and repairs where it reads under the
# margin, with the second round's rules: buffers on slow clock pins, sizing
# for setup, then hold repair. Its edits are few, so its routing moves
# little; the guard covers what it does move.

# The round sizes for setup with 30 ps of margin, since the nets that
# sizing changes are timed without their wires until the next extraction:
# on signoff-11's 6_final the second round's sizing read +7.0 ps in its
# view and -15.1 ps on its extraction, on the long nets of the CIC
# integrator carry chains (run eco-11).
set eco2_label ECO3
set eco2_setup_margin 30.0
set eco2_hold_margin 12.0
source flow/scripts/eco_hold.tcl

# Routed DEF with the plain Metal4 segments of the signal nets, those without a via, moved to TopMetal1,
# which the plan keeps for the grid
/^NETS /,/^END NETS/s/^\( *\)NEW Metal4 \(( [0-9]* [0-9]* ) ( [0-9*]* [0-9*]* )\)$/\1NEW TopMetal1 \2/

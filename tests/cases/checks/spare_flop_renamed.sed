# The first spare flop of each level loses its spare_ prefix, so it stands
# for a flop that scan insertion left off the chains
0,/sg13g2_sdfrbpq_1 spare_\([0-9]*\)_dff /s//sg13g2_sdfrbpq_1 extra_\1_dff /

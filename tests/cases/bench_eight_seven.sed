# ------------------------------------------------------------------------------
# bench_eight_seven.sed
# Bad channel count for the eight-channel bench
# ------------------------------------------------------------------------------

s/^\(\s*parameter int NUM_CHANNELS\s*=\s*\)8;/\17;/

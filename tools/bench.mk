# ==============================================================================
# bench.mk : simulator commands of the benches beside the main one
# ==============================================================================

# The ring crossing bench's runs take this command; the recipe appends the
# sources, the bench and the plusargs. It is kept out of make.mk, whose
# content is part of every layout stage's stamp.
CROSSING_SIMULATOR := poppy sim --timescale 1ns/1ps --top ring_crossing_tb --seed 1

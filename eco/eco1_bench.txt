# ==============================================================================
#  eco1_bench.txt                    Added runs of the ECO's testbench
# ==============================================================================
# The base bench already holds the twelve runs that sign-off allows, so the
# sticky flag test runs inside the ring run (+test=ring) and adds no line
# here. It also runs alone as +test=sticky_flags.

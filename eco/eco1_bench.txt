# ==============================================================================
#  eco1_bench.txt                    Added runs of the ECOs' testbench
# ==============================================================================
# The base bench already holds the twelve runs that sign-off allows, so
# ECO 1's sticky flag test runs inside the ring run (+test=ring) and ECO 2's
# model reload test inside the load order run (+test=load_order), and
# neither adds a line here. They also run alone as +test=sticky_flags and
# +test=model_reload.

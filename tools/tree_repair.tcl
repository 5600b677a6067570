# repair after the tree
# Hold is padded only at the ends that miss the margin. By default the repair
# also keeps slack in hand at ends that meet it whenever some end misses,
# which put 45 buffers on memory inputs that met hold by 5 ps or more before
# the repair began.
repair_timing_helper -hold_missed_only

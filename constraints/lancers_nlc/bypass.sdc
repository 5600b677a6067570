source constraints/lancers_nlc/func.sdc

# bypass on
# The feeder's core copy of the bypass bit is set, and the collector's output
# select, which follows it, passes the delayed samples. Every register stays
# clocked.
set_case_analysis 0 [get_pins u_feeder.bypass_q*/QN]
# collector output select held at the delayed samples
set_case_analysis 1 [get_pins u_collector.group_live_q*/QN]

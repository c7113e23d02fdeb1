# Wire estimates from the flow's extraction rules
# Without them the global-route estimate priced clock trunks by layer and put clk_core's latency 0.25 ns above the
# extracted one at the median, spread over 0.45 ns, so repair at global route fixed hold misses that routing never
# made. With the rules the spread was 0.08 ns at the fast corner.
set_extraction_rules_file $::env(ESTIMATE_RULES)

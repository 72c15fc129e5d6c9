# skew bound, which the router would otherwise spend on timing
lappend cts_options -max_skew 0.25

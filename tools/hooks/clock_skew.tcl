# The tree is evened out again on the global routes, within the same skew limit.
repair_clock_tree -max_skew 45

# the router's own tree options: a bound on skew, which it would otherwise spend on timing, and the slew aim at register pins
set tree_options [list -max_skew $clock_skew_limit -max_slew $clock_slew_aim]

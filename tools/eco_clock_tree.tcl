# laypnr: the routed clock trees are evened out within the top's skew bound.
# It reroutes and extracts the clock nets that it changes, and judges each
# round by skew.
repair_clock_tree -max_skew $::env(PEA_ECO_MAX_SKEW) -judge_by skew \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

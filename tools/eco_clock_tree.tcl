# laypnr clock tree evening within the top's skew bound
repair_clock_tree -max_skew $::env(PEA_ECO_MAX_SKEW) -judge_by skew \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

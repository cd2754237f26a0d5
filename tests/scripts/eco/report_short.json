{"figures": {"setup_slack_func_SS_ns": 0.054088, "hold_slack_func_SS_ns": 0.025628, "setup_slack_func_FF_ns": 0.189859}}

# written by make_cases.py
export MAX_ROUTING_LAYER = M6
export FINAL_UTILIZATION = 58
export CELL_GROWTH = 10
export DIE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 1.08

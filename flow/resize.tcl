# The scan enable reaches 12,000 scan flops and each domain reset several hundred. A fanout
# bound makes repair_design split them into buffer trees, as the chains' stitching will.
set_max_fanout 40 [current_design]

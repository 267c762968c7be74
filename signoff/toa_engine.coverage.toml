# Coverage exclusions

[[coverage.exclude]]
module = "toa_ring_node"
text = ["default: begin"]
reason = "The state register only ever takes one of the seven named codes, so code 7 and the default arm of the next-state case are never reached"

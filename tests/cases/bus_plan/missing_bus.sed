# Rename the register request stations, which the routed top does not hold
s/u_request_station/u_request_stage/g

# Settings-changed flag: the unit that changes, the layers its wiring may use, the spliced chain
ECO_UNIT        = u_config.
ECO_BIAS        = u_config.opcode:8:1,2,3,4 u_config.index:8:0,1,2,3,4,5,6,7,8,9,10,11,12,7,7 \
                  u_config.state:3:0,1,1,1,2,3,4
ECO_WIRE_LAYERS = met1,met2
ECO_VIAS        = L1M1_PR*,M1M2_PR*
ECO_SPLICED_CHAIN = 3

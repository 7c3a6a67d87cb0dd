# Spare modules for metal-only fixes, at RVT, the lowest-leakage threshold that the logic uses. The kit has no
# two-input multiplexer: AO22 with an inverter serves. The design's flops reset through their data logic, so the
# plain flop serves a reset with a gate in front; DFFASRHQN gives an asynchronous set or reset, held in reset
# while spare. The plan and its sizes are in the design specification, section Spare cells.
export SPARE_PREFIX = spare_
export SPARE_CELLS = INVx1_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 AOI22x1_ASAP7_75t_R:1 \
	OAI22x1_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:1 XOR2x1_ASAP7_75t_R:1 BUFx2_ASAP7_75t_R:1 DFFHQNx1_ASAP7_75t_R:1 \
	DFFASRHQNx1_ASAP7_75t_R:1
export SPARE_TIE_HIGH = DFFASRHQNx1_ASAP7_75t_R/SETN

# Edits of the timing ECO of sdu_chip, named from a sign-off run on this same database
# Each entry of eco_swaps: instance, its cell now, the new cell, the reason. Each entry of
# eco_bypasses: a clock buffer, its cell, the reason; its loads join its input net and it is
# taken out. Each entry of eco_buffers: net, its driver pin, the buffer cell, its place {x y}
# in microns, the reason.
# The layout of the frame start repair is judged first with no edits.
set eco_swaps {}
set eco_bypasses {}
set eco_buffers {}

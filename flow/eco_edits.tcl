# Edits of the timing ECO, named from a sign-off run on this same database
# Each entry: instance, its cell now, the new cell, the reason. The layout after the test clock
# change has not been judged yet, so there are none.
set eco_swaps {}

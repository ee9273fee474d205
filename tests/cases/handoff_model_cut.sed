# Cut a timing model short at its first setup check
/timing_type *: *setup_rising/q

# Constraints without a clock: a bad input for the macro input pin report,
# which must stop with an error, since no macro pin then has a timing check
set_load 0 [all_outputs]

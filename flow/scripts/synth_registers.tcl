# Register names for the RTL comparison

# Map the inferred arrays to flip-flops word by word, before synthesis widens them. The
# widened words of run T11 took names such as partial[0][99] for the RTL's partial[3][24].
memory_collect
set arrays [tee -q -s result.string select -list t:\$mem_v2]
puts "-- [llength $arrays] register arrays mapped to flip-flops by word"
memory_map
opt_clean

# Keep equal registers apart, bit by bit. Flat synthesis merged the eight slices' kernel valid
# and index registers into one flop each (run T11), and sign-off then found no partner for them.
simplemap t:\$*dff*
setattr -set keep 1 t:\$_*DFF*

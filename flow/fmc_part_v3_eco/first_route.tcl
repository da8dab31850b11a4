set_thread_count $::env(NUM_CORES)

# A first route of the edit on the 3.0 database, where the router may move
# other wires to make way. Its wires of the touched nets are the start of the
# held route, which keeps every other wire of 3.0.
read_db $::env(EDIT_ODB)
detailed_route -or_seed 1 -droute_end_iter 64 -verbose 1
write_def $::env(FIRST_DEF)

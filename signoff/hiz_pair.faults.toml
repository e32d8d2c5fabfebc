# RTL FAULTS
# Each is planted in the pair's own RTL and must fail a run of the pair's bench.
[[fault]]
patch = "tests/cases/faults/pair_join_even_mask.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/pair_address_bit8.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/pair_ready_one_unit.patch"
fails = "bench"

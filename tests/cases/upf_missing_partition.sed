# ============================================================================
# upf_missing_partition.sed : switched domain naming an instance that is absent
# ============================================================================
s/{u_part0 u_part1 u_part2 u_part3}/{u_part0 u_part1 u_part2 u_part9}/

# Digest of a database for comparing two runs of one stage
#
# Reads DIGEST_DB, writes it as DEF to DIGEST_DEF, and prints one line per DEF section
# (COMPONENTS, NETS, SPECIALNETS, PINS) with its line count and its MD5 digest, then the routed wire length
# and via count summed over the NETS section. The DEF header, which holds the date, is left out.
read_db $::env(DIGEST_DB)
write_def $::env(DIGEST_DEF)
puts [exec python3 scripts/def_digest.py $::env(DIGEST_DEF)]

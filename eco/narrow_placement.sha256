# Placement of the release 1.1 narrowed layout (focus_est_narrow final.def) before the metal-only ECO
# python3 scripts/placement_digest.py build/focus_est_narrow/final.def
placement_digest fbddbc875fc13cdc08e0034a05dbe85b710a5c5cf436f3a26b12df8d27619859 instances 107467

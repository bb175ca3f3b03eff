# DEF of a saved layout database, for the grid comparison (scripts/compare_grid.py)
read_db $::env(GRID_DB)
write_def $::env(GRID_DEF)

# shifts the first VDD feed point east, so that the configuration no longer matches the grid
/^sources.VDD/s/\["M9", \([0-9]*\)\./["M9", 1\1./

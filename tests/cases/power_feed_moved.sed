# Move the first power feed off the die
/^sources\.VPWR = /s/\(\["met5", [0-9.]*, \)\([0-9]*\)\./\1\21./

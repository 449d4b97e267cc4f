# Expect a recorded failure (MBIST_FAIL.VALID = 1) where a good test has none
s/^read 4c 00000000 ffffffff$/read 4c 80000000 ffffffff/

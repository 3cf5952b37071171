s/-period 1176\.0000 /-period 1250.0000 /

# Cuts the hop off one register of the slice's chain 1, so the line has five fields.
s/^\(1\t700\t[^\t]*\t[^\t]*\t[^\t]*\)\t.*$/\1/

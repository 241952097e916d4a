# Rename the partition's code ports
s/\bcd_\(code\|strobe\)\b/code_\1/g

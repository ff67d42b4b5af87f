/^ *scan_out,$/d
/^ *output \[8:0\] scan_out;$/d
/^ *assign scan_out\[[0-9]*\] = /d

/^sources\.VSS/,/^\]/d

s/(INSTANCE \([^)]\)/(INSTANCE renamed_\1/

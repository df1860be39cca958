/^Xload_b[lr][01]_c[0-9]/d
/^Xtap_b[lr]1_c[0-9]/d

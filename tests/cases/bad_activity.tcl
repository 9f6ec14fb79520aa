set "::so::activity(core_rst_n)" {3837.6 0.999376}
set "::so::activity(sns_strobe)" {2.30256e+06 0.00979739}
set "::so::activity(u_bist.mode_q\$_DFF_PP0_.CLK)" {2.35014e+08 0.499993}
set "::so::activity(u_bist.mode_q\$_DFF_PP0_.D)" {0 0}
set "::so::activity(u_bist.mode_q\$_DFF_PP0_.Q)" {0 0}

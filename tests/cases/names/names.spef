*SPEF "ieee 1481-1999"
*DESIGN "names"
*DATE "unspecified"
*VENDOR "dingwall-eco"
*PROGRAM "hand-written reference"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 d[0]
*2 m/x\$y
*3 u5\[0\]

*PORTS
in I
out O
q[0] O
q[1] O

*D_NET in 0.3
*CONN
*P in I
*I u1:A I
*CAP
1 in 0.3
*RES
1 in u1:A 5.0
*END

*D_NET *1 1.2
*CONN
*I u1:Y O
*I u2:A I
*I u6:A I
*CAP
1 *1:1 1.0
2 u6:A 0.2
*RES
1 u1:Y *1:1 10.0
2 *1:1 u2:A 10.0
3 *1:1 u6:A 10.0
*END

*D_NET d[1] 1.5
*CONN
*I u2:Y O
*I *3:A I
*I m/u3:A I
*CAP
1 d[1]:1 1.5
*RES
1 u2:Y d[1]:1 10.0
2 d[1]:1 *3:A 10.0
3 d[1]:1 m/u3:A 10.0
*END

*D_NET *2 0.8
*CONN
*I m/u3:Y O
*I m/u4:A I
*CAP
1 *2:1 0.8
*RES
1 m/u3:Y *2:1 10.0
2 *2:1 m/u4:A 10.0
*END

*D_NET out 0.4
*CONN
*I m/u4:Y O
*P out O
*CAP
1 out:1 0.4
*RES
1 m/u4:Y out:1 10.0
2 out:1 out 10.0
*END

*D_NET q[0] 0.5
*CONN
*I *3:Y O
*P q[0] O
*CAP
1 q[0]:1 0.5
*RES
1 *3:Y q[0]:1 10.0
2 q[0]:1 q[0] 10.0
*END

*D_NET q[1] 0.6
*CONN
*I u6:Y O
*P q[1] O
*CAP
1 q[1]:1 0.6
*RES
1 u6:Y q[1]:1 10.0
2 q[1]:1 q[1] 10.0
*END

strash
&get -n
&fraig -x
&put
dc2
&get -n
&dch -f
&nf -R 1000
&put

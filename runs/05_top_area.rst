..
   ===========================================================================
   05_top_area.rst : area of the top's arithmetic
   ===========================================================================

=================================
Run 05: Top Arithmetic Area
=================================

1 Failure
=========

The first synthesis of the top (run 01) gave 115,091 cells against an
allowance of 51,000. Unit by unit, at the slow corner and 909 ps, the
arithmetic group came to about 134,000 cells with its x̄ store.

2 Diagnosis
===========

The arithmetic needs about 6,100 real multiplies per RB-symbol, at least ten
fully busy multipliers. The first RTL had 22 pipelined multipliers of up to
25 x 25 bits at about 35% use, four multiplies to each complex product, and
a per-bit write mask on the 6,144-bit x̄ store.

3 Fix
=====

Complex products use three real multiplies, the forward and back
substitution share one accumulator a row, the extrinsic gain uses a narrower
second multiplier, the reciprocal uses radix-4 stages with each request
going round twice, and the x̄ store writes 32-bit entries. Each unit was
checked against the model on 24 vector sets before it replaced the old one.

=============  ==========  ==========
Unit           Before      After
=============  ==========  ==========
det_solve      32,521      23,981
det_ldl        32,994      31,068
det_prior      47,334      28,811
det_extr       11,527      10,563
det_recip      5,727       3,913
det_demap      3,733       3,733
=============  ==========  ==========

4 Open
======

The group is still about 102,000 cells, twice the top's allowance on its
own. The x̄ store in flip-flops (about 17,000 cells) and the 2,016-bit L
store with its selectors are the largest remaining parts. The item stays in
the pending list with its figure.

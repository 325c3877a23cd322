# Included by the Makefile; every rule runs from the root of the checkout.

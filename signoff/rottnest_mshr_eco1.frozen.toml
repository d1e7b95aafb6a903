# written by eco/frozen_table.py from the ECO's patch; make eco-frozen-table renews it
[frozen]
start = "build/layout/6_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "_24145_",
    "_24186_",
    "counters._3645_",
    "node._344_",
    "node._345_",
    "rebuffer1937",
    "rebuffer1947",
    "rebuffer2490",
    "rebuffer29161",
    "rebuffer29162",
    "rebuffer8213",
    "rebuffer8224",
    "registers._1428_",
    "registers._1429_",
    "registers._1432_",
    "registers._1436_",
    "registers._1440_",
    "registers._1443_",
    "registers._1444_",
    "registers._1445_",
    "registers._1446_",
    "registers._1447_",
    "registers._1448_",
    "registers._1449_",
    "registers._1450_",
    "registers._1451_",
    "registers._1464_",
    "registers._1465_",
    "registers._1466_",
    "registers._1467_",
    "registers._1470_",
    "registers._1471_",
    "registers._1472_",
    "registers._1473_",
    "registers._1474_",
    "registers._1475_",
    "registers._1476_",
    "registers._1477_",
    "registers._1478_",
    "registers._1479_",
    "registers._1480_",
    "registers._1481_",
    "registers._1482_",
    "registers._1483_",
    "registers._1484_",
    "registers._1485_",
    "registers._1486_",
    "registers._1487_",
    "registers._1488_",
    "registers._1489_",
    "registers._1490_",
    "registers._1491_",
    "registers._1492_",
    "registers._1493_",
    "registers._1494_",
    "registers._1523_",
    "registers._1527_",
    "registers._1528_",
    "registers._1529_",
    "registers._1530_",
    "registers._1531_",
    "registers._1532_",
    "registers._1533_",
    "registers._1534_",
    "registers._1535_",
    "registers._1536_",
    "registers._1537_",
    "registers._1538_",
    "registers._1539_",
    "registers._1540_",
    "registers._1541_",
    "registers._1542_",
    "registers._1543_",
    "registers._1544_",
    "registers._1545_",
    "registers._1546_",
    "registers._1547_",
    "registers._1548_",
    "registers._1549_",
    "registers._1550_",
    "registers._1551_",
    "registers._1552_",
    "registers._1553_",
    "registers._1554_",
    "registers._1555_",
    "registers._1556_",
    "registers._1557_",
    "registers._1558_",
    "registers._1559_",
    "registers._1560_",
    "registers._1561_",
    "registers._1562_",
    "registers._1563_",
    "registers._1564_",
    "registers._1565_",
    "registers._1566_",
    "registers._1567_",
    "registers._1568_",
    "registers._1569_",
    "registers._1570_",
    "registers._1571_",
    "registers._1572_",
    "registers._1573_",
    "registers._1574_",
    "registers._1575_",
    "registers._1576_",
    "registers._1577_",
    "registers._1578_",
    "registers._1579_",
    "registers._1580_",
    "registers._1581_",
    "registers._1582_",
    "registers._1583_",
    "registers._1584_",
    "registers._1585_",
    "registers._1586_",
    "registers._1587_",
    "registers._1588_",
    "registers._1589_",
    "registers._1590_",
    "registers._1591_",
    "registers._1592_",
    "registers._1593_",
    "registers._1594_",
    "registers._1595_",
    "registers._1596_",
    "registers._1597_",
    "registers._1598_",
    "registers._1599_",
    "registers._1600_",
    "registers._1601_",
    "registers._1602_",
    "registers._1603_",
    "registers._1604_",
    "registers._1605_",
    "registers._1606_",
    "registers._1607_",
    "registers._1608_",
    "registers._1609_",
    "registers._1610_",
    "registers._1611_",
    "registers._1612_",
    "registers._1613_",
    "registers._1614_",
    "registers._1615_",
    "registers._1616_",
    "registers._1617_",
    "registers._1618_",
    "registers._1619_",
    "registers._1620_",
    "registers._1621_",
    "registers._1622_",
    "registers._1623_",
    "registers._1624_",
    "registers._1625_",
    "registers._1626_",
    "registers._1627_",
    "registers._1628_",
    "registers._1629_",
    "registers._1630_",
    "registers._1631_",
    "registers._1632_",
    "registers._1633_",
    "registers._1634_",
    "registers._1635_",
    "registers._1636_",
    "registers._1637_",
    "registers._1638_",
    "registers._1639_",
    "registers._1640_",
    "registers._1641_",
    "registers._1642_",
    "registers._1643_",
    "registers._1644_",
    "registers._1645_",
    "registers._1646_",
    "registers._1647_",
    "registers._1648_",
    "registers._1649_",
    "registers._1650_",
    "registers._1651_",
    "registers._1652_",
    "registers._1653_",
    "registers._1654_",
    "registers._1655_",
    "registers._1656_",
    "registers._1657_",
    "registers._1658_",
    "registers._1659_",
    "registers._1660_",
    "registers._1661_",
    "registers._1662_",
    "registers._1663_",
    "registers._1664_",
    "registers._1665_",
    "registers._1666_",
    "registers._1667_",
    "registers._1668_",
    "registers._1669_",
    "registers._1670_",
    "registers._1671_",
    "registers._1672_",
    "registers._1673_",
    "registers._1674_",
    "registers._1675_",
    "registers._1676_",
    "registers._1677_",
    "registers._1678_",
    "registers._1679_",
    "registers._1680_",
    "registers._1681_",
    "registers._1682_",
    "registers._1683_",
    "registers._1684_",
    "registers._1685_",
    "registers._1686_",
    "registers._1687_",
    "registers._1688_",
    "registers._1689_",
    "registers._1690_",
    "registers._1723_",
    "registers._1724_",
    "registers._1725_",
    "registers._1726_",
    "registers._1740_",
    "registers._1741_",
    "registers._1742_",
    "registers._1743_",
    "registers._1744_",
    "registers._1745_",
    "registers._1746_",
    "registers._1747_",
    "registers._1748_",
    "registers._1749_",
    "registers._1750_",
    "registers._1751_",
    "registers._1752_",
    "registers._1753_",
    "registers._1754_",
    "registers._1755_",
    "registers._1756_",
    "registers._1757_",
    "registers._1758_",
    "registers._1759_",
    "registers._1760_",
    "registers._1761_",
    "registers._1762_",
    "registers._1763_",
    "registers._1764_",
    "registers._1765_",
    "registers._1766_",
    "registers._1767_",
    "registers._1768_",
    "registers._1830_",
    "registers._1831_",
    "registers._1832_",
    "registers._1833_",
    "registers._1855_",
    "registers._1856_",
    "registers._1857_",
    "registers._1858_",
    "registers._1859_",
    "registers._1909_",
    "registers._1910_",
    "registers._1911_",
    "registers._1912_",
    "registers._1935_",
    "registers._1968_",
    "registers._1969_",
    "registers._1970_",
    "registers._1971_",
    "registers._1983_",
    "registers._2022_",
    "registers._2023_",
    "registers._2028_",
    "registers._2029_",
    "registers._2030_",
    "registers._2031_",
    "registers._2032_",
]
reason = "a functional ECO on release 1.0's routed database before fill: new cells go into free rows and no released cell moves; the cells listed are released gates that the patch leaves without loads and removes"
